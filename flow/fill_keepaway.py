"""Lists keep-away rectangles for the metal fill around the routed wires of the given nets,
on each net's own layers and the layers next to them."""

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--distance", type=float, required=True, help="keep-away around each wire, um")
parser.add_argument("--out", required=True)
parser.add_argument("nets", nargs="+", help="files of net names, one a line")
args = parser.parse_args()

wanted = set()
for path in args.nets:
    with open(path) as handle:
        wanted.update(line.strip().replace("\\", "") for line in handle if line.strip())

units = None
found = set()
boxes = []
in_nets = False
current = None
with open(args.def_file) as handle:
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
            name = match.group(1).replace("\\", "")
            current = name if name in wanted else None
            if current:
                found.add(current)
            continue
        if current is None:
            continue
        match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)(.*)", line)
        if not match or match.group(1) not in LAYERS:
            continue
        layer = match.group(1)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(points) == 1:
            points.append(points[0])
        for start, end in zip(points, points[1:]):
            boxes.append((layer, min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]),
                          max(start[1], end[1])))

missing = wanted - found
if units is None or missing:
    print("fill keep-away: %s" % ("no units in %s" % args.def_file if units is None else
                                   "nets not in the layout: " + " ".join(sorted(missing))))
    sys.exit(1)

grow = args.distance * units
written = 0
with open(args.out, "w") as out:
    for layer, x1, y1, x2, y2 in boxes:
        index = LAYERS.index(layer)
        for near in LAYERS[max(0, index - 1):index + 2]:
            written += 1
            out.write("%s %.3f %.3f %.3f %.3f\n" % (near, (x1 - grow) / units, (y1 - grow) / units,
                                                    (x2 + grow) / units, (y2 + grow) / units))
print("fill keep-away: %d nets, %d wire segments, %d rectangles" % (len(found), len(boxes), written))
