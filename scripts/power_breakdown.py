#!/usr/bin/env python3
"""Power of a sign-off run by unit, class and register group.

Reads the sign-off power check's per-instance table and the workload activity that it was computed with,
and prints the tables of the power run records. A flop counts as gated when its clock pin toggles on
fewer than 90% of the clock's edges in the workload.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", help="a sign-off output folder of one configuration")
parser.add_argument("--groups", type=int, default=40, help="register groups to list")
args = parser.parse_args()

activity = {}
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
with open(f"{args.run}/activity/activity.tcl") as lines:
    for line in lines:
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
if "clk" not in activity:
    sys.exit("no activity for clk")
edges = activity["clk"] / 2

rows = []
with open(f"{args.run}/power/instances.tsv") as lines:
    header = next(lines).rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        sys.exit("unexpected header in instances.tsv")
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        rows.append((fields[0], fields[1], float(fields[-1]) * 1e3))
total = sum(row[2] for row in rows)


def unit(name):
    match = re.match(r"g_lane\[\d+\]\.u_lane\.u_(\w+)", name)
    if match:
        return match.group(1)
    match = re.match(r"u_(\w+)\.", name)
    if match:
        return match.group(1)
    if name.startswith("spare_"):
        return "spares"
    return "top"


def group(name):
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"\$.*", "", name)


def share(pin):
    if pin not in activity:
        sys.exit(f"no activity for {pin}")
    return activity[pin] / 2 / edges


classes = collections.defaultdict(lambda: [0, 0.0])
units = collections.defaultdict(lambda: collections.defaultdict(float))
groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for name, cell, power in rows:
    if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_dfr"):
        gated = share(name + ".CLK") < 0.9
        kind = "flops, gated leaves" if gated else "flops, ungated leaves"
        entry = groups[group(name)]
        entry[0] += 1
        entry[1] += power
        entry[2] += share(name + ".CLK")
        entry[3] = max(entry[3], activity.get(name + ".Q", 0.0) / edges)
        units[unit(name)]["flops"] += power
    elif cell == "sg13g2_slgcp_1":
        kind = "clock gates"
        units[unit(name)]["clock"] += power
    elif name.startswith("clkbuf_leaf_") or name.startswith("clkload"):
        kind = "clock tree, leaves" if share(name + ".X") >= 0.9 else "clock tree, gated leaves"
    elif name.startswith("clkbuf_"):
        kind = "clock tree, upper levels" if share(name + ".X") >= 0.9 else "clock tree, below gates"
    elif cell.startswith("RM_"):
        kind = "macros"
    elif re.match(r"sg13g2_(fill|decap|antenna)", cell):
        continue
    else:
        kind = "combinational"
        units[unit(name)]["combinational"] += power
    classes[kind][0] += 1
    classes[kind][1] += power

print(f"total {total:.2f} mW, clk at {edges / 1e6:.2f} MHz in the workload\n")
print(f"{'class':32s} {'cells':>7s} {'mW':>8s}")
for kind, (count, power) in sorted(classes.items(), key=lambda item: -item[1][1]):
    print(f"{kind:32s} {count:7d} {power:8.2f}")

print(f"\n{'unit':16s} {'flops mW':>9s} {'gates mW':>9s} {'comb mW':>9s}")
for name, power in sorted(units.items(), key=lambda item: -sum(item[1].values())):
    print(f"{name:16s} {power['flops']:9.2f} {power['clock']:9.2f} {power['combinational']:9.2f}")

print(f"\n{'register group':52s} {'flops':>6s} {'mW':>7s} {'clocked':>8s} {'changes':>8s}")
for name, (count, power, clocked, changes) in sorted(groups.items(), key=lambda item: -item[1][1])[: args.groups]:
    print(f"{name:52s} {count:6d} {power:7.2f} {clocked / count:8.3f} {changes:8.3f}")
