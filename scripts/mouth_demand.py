#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--settings", default="flow/settings.tcl")
args = parser.parse_args()

settings = open(args.settings).read()
adjustments = dict(re.findall(r"(Metal\d) ([\d.]+)", re.search(r"set route_adjustments \{([^}]*)\}", settings).group(1)))
pitch_y = float(re.search(r"set track_pitch_y ([\d.]+)", settings).group(1))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def section(name):
    return text[text.index("\n" + name + " "):text.index("END " + name)]


master = {}
place = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
    name, cell, rest = match.groups()
    where = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
    if where:
        master[name] = cell
        place[name] = (int(where.group(1)) / units, int(where.group(2)) / units, where.group(3))
nets = {}
for match in re.finditer(r"^\s*- (\S+)(.*?);", section("NETS"), re.M | re.S):
    nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))

# channels
# A channel lies between a macro with its pins up (FS) and the one above it with its pins down (N).
macro_height = 118.78
macros = sorted((place[name][1], name, place[name][2]) for name, cell in master.items() if cell.startswith("RM_"))
if not macros:
    sys.exit("mouth demand: no macro in " + args.def_file)
column = min(place[name][0] for _, name, _ in macros)
channels = []
for (below, name, orientation), (above, _, upper_orientation) in zip(macros, macros[1:]):
    if orientation == "FS" and upper_orientation == "N":
        lane = re.search(r"g_lane\\\[(\d+)", name).group(1)
        channels.append((lane, below + macro_height, above))
if not channels:
    sys.exit("mouth demand: no channel between facing macros")

outputs = {"X", "Y", "Q", "Q_N", "GCLK"}


def unit(inst):
    name = inst.replace("\\", "")
    found = re.match(r"g_lane\[\d+\]\.u_lane\.(u_\w+)", name)
    if found:
        return found.group(1)
    if re.match(r"(clkbuf|clkload|clknet)", name):
        return "clock"
    if name.startswith("tree_"):
        return "tree"
    return "repair"


def kind(inside, outside):
    names = set(inside) | set(outside)
    if "clock" in names:
        return "clock tree"
    if "tree" in names:
        return "reset and scan-enable trees"
    if "u_store" in names:
        return "write-back, launch and capture"
    if "u_dfe" in names:
        return "DFE to lane logic"
    if set(names) == {"repair"}:
        return "repair buffers"
    return "other"


print("mouth at x = %.2f um; supply is the tracks that cross it on Metal3 and Metal5, less the global" % column)
print("router's layer adjustments (%s)" % ", ".join("%s %s" % item for item in sorted(adjustments.items())))
print()
print("%-5s %-19s %8s %8s %8s %8s %6s  %s" % ("lane", "channel y um", "height", "Metal3", "Metal5", "demand", "share", "demand by class"))
for lane, bottom, top in channels:
    counts = collections.Counter()
    for net, pins in nets.items():
        inside = []
        outside = []
        for inst, pin in pins:
            if inst == "PIN" or inst not in place:
                continue
            x, y, _ = place[inst]
            if x > column and bottom <= y <= top:
                inside.append(unit(inst))
            elif x < column:
                outside.append(unit(inst))
        if inside and outside:
            counts[kind(inside, outside)] += 1
    height = top - bottom
    tracks = {layer: int(height / pitch_y) for layer in ("Metal3", "Metal5")}
    supply = {layer: round(count * (1.0 - float(adjustments.get(layer, 0.0)))) for layer, count in tracks.items()}
    demand = sum(counts.values())
    print("%-5s %8.2f-%-10.2f %8.2f %8d %8d %8d %5.0f%%  %s" % (
        lane, bottom, top, height, supply["Metal3"], supply["Metal5"], demand,
        100.0 * demand / (supply["Metal3"] + supply["Metal5"]),
        ", ".join("%s %d" % item for item in counts.most_common())))
