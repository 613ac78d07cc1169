"""Prints the worst setup and hold slack of each corner and mode of a filled layout's timing, and
fails if a figure is missing or negative."""

import os
import sys

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]

folder, revision = sys.argv[1:3]
failed = []
print("%-8s %-8s %-6s %10s %10s" % ("revision", "corner", "mode", "setup_ns", "hold_ns"))
for corner in CORNERS:
    for mode in MODES:
        path = os.path.join(folder, "%s_%s.slack" % (corner, mode))
        try:
            with open(path) as handle:
                fields = handle.read().split()
            setup, hold = float(fields[2]), float(fields[3])
        except (OSError, IndexError, ValueError):
            print("%-8s %-8s %-6s %10s %10s" % (revision, corner, mode, "missing", "missing"))
            failed.append("%s %s: no figures in %s" % (corner, mode, path))
            continue
        print("%-8s %-8s %-6s %+10.4f %+10.4f" % (revision, corner, mode, setup, hold))
        if setup < 0 or hold < 0:
            failed.append("%s %s: negative slack" % (corner, mode))
for line in failed:
    print("fill timing: " + line)
sys.exit(1 if failed else 0)
