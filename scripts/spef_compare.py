"""Compares the total capacitance of each net in two SPEF files, scaled by their units."""

import argparse
import re
import sys


def fail(message):
    print("spef_compare: " + message)
    sys.exit(1)


def totals(path):
    names = {}
    caps = {}
    resistance = 0.0
    unit = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, prefix = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[prefix.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                _, name, total = line.split()
                caps[names.get(name, name)] = float(total)
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1].replace("\\", "")
                else:
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3])
    if unit is None or not caps:
        fail("%s has no units or no nets" % path)
    return {name: value * unit for name, value in caps.items()}, resistance


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("other")
parser.add_argument("--nets", nargs="*", default=[])
parser.add_argument("--worst", type=int, default=10)
arguments = parser.parse_args()

reference, reference_res = totals(arguments.reference)
other, other_res = totals(arguments.other)
if set(reference) != set(other):
    fail("the files have different nets (%d against %d)" % (len(reference), len(other)))

total_reference = sum(reference.values())
total_other = sum(other.values())
print("nets: %d" % len(reference))
print("total capacitance: %.1f pF against %.1f pF (%+.2f%%)" % (
    total_reference / 1e3, total_other / 1e3, 100 * (total_other / total_reference - 1)))
print("total resistance: %.0f ohm against %.0f ohm (%+.2f%%)" % (
    reference_res, other_res, 100 * (other_res / reference_res - 1)))
ratios = sorted((other[name] / reference[name] for name in reference if reference[name] > 0.5))
print("ratio of nets over 0.5 fF: median %.4f, 90th percentile %.4f, largest %.4f" % (
    ratios[len(ratios) // 2], ratios[int(0.9 * len(ratios))], ratios[-1]))
for name in arguments.nets:
    if name not in reference:
        fail("no net %s" % name)
    print("%-50s %9.3f fF %9.3f fF %+7.2f%%" % (
        name, reference[name], other[name], 100 * (other[name] / reference[name] - 1)))
if arguments.worst:
    print("largest increases:")
    for name in sorted(reference, key=lambda name: other[name] - reference[name], reverse=True)[:arguments.worst]:
        print("%-50s %9.3f fF %9.3f fF %+7.2f%%" % (
            name, reference[name], other[name], 100 * (other[name] / max(reference[name], 1e-9) - 1)))
