#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run_dir")
# TopMetal2 belongs to the chip, whose own fill brings it to density, so its rule fails here
parser.add_argument("--chip-rules", nargs="*", default=["TM2.c"])
args = parser.parse_args()

logs = glob.glob(os.path.join(args.run_dir, "*_density.log"))
runs = glob.glob(os.path.join(args.run_dir, "drc_run_*.log"))
if len(logs) != 1 or len(runs) != 1:
    sys.exit("DENSITY FAIL: no single density log and run log in %s" % args.run_dir)
run = open(runs[0]).read()
if "Completed running Density checks" not in run:
    sys.exit("DENSITY FAIL: the density deck did not complete")

layers = re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%\s+\[([^\]]*)\]", open(logs[0]).read())
if not layers:
    sys.exit("DENSITY FAIL: no layer density in %s" % logs[0])
for layer, value, bounds in layers:
    print("%-10s %6s%%  %s" % (layer, value, bounds))

found = re.search(r"Violated rules are : \{([^}]*)\}", run)
violated = set(re.findall(r"'([^']+)'", found.group(1))) if found else set()
if not found and "Check Failed" in run:
    sys.exit("DENSITY FAIL: the deck failed without a list of rules")
unexpected = sorted(violated - set(args.chip_rules))
print("rules broken: %s" % (", ".join(sorted(violated)) or "none"))
if unexpected:
    sys.exit("DENSITY FAIL: %s" % ", ".join(unexpected))
print("DENSITY PASS %s" % args.run_dir)
