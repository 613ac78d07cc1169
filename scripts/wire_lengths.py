#!/usr/bin/env python3
"""Signal wire length on each layer of two routed DEFs, and the nets whose wiring differs."""

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read(path):
    units = None
    nets = {}
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                nets[current] = {"length": {}, "text": []}
                continue
            if current is None:
                continue
            match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)(.*)", line)
            if not match:
                continue
            nets[current]["text"].append(line.strip())
            layer = match.group(1)
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            lengths = nets[current]["length"]
            lengths[layer] = lengths.get(layer, 0) + length
    if units is None or not nets:
        sys.exit(f"wire lengths: no units or no nets in {path}")
    return units, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    units, before = read(arguments.before)
    after_units, after = read(arguments.after)
    if units != after_units:
        sys.exit("wire lengths: the two layouts have different units")

    changed = sorted(name for name in set(before) | set(after)
                     if before.get(name, {}).get("text") != after.get(name, {}).get("text"))
    print(f"{'layer':<10} {'before um':>12} {'after um':>12} {'added um':>10}")
    for layer in LAYERS:
        old = sum(net["length"].get(layer, 0) for net in before.values()) / units
        new = sum(net["length"].get(layer, 0) for net in after.values()) / units
        if old or new:
            print(f"{layer:<10} {old:>12.1f} {new:>12.1f} {new - old:>10.1f}")
    print(f"{len(changed)} nets with other wiring")
    for name in changed:
        old = sum(before.get(name, {}).get("length", {}).values()) / units
        new = sum(after.get(name, {}).get("length", {}).values()) / units
        print(f"  {name} {old:.1f} um to {new:.1f} um")


if __name__ == "__main__":
    main()
