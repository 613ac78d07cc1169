"""Copies the routed DEF with the filled GDS's fill added as its FILLS section."""

import sys
import time

import pya

FILL = 22
layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def fail(message):
    print("fill_def: " + message)
    sys.exit(1)


start = time.time()
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
scale = layout.dbu * 1000

with open(def_file) as handle:
    header = handle.read(4096)
if "UNITS DISTANCE MICRONS 1000 ;" not in header:
    fail("%s is not in units of 1/1000 um" % def_file)

# Pieces that the fill cut around a wire can be L-shaped or worse, and DEF fill is taken as
# rectangles by the database, so polygons are split into boxes.
statements = []
for name, number in layers.items():
    index = layout.find_layer(number, FILL)
    if index is None:
        fail("%s has no fill on %s (%d/%d)" % (gds_file, name, number, FILL))
    count = 0
    for shape in top.shapes(index).each():
        polygon = shape.polygon
        boxes = [polygon.bbox()] if polygon.is_box() else [
            part.bbox() for part in polygon.decompose_trapezoids(pya.Polygon.TD_simple)]
        for box in boxes:
            statements.append("- LAYER %s RECT ( %d %d ) ( %d %d ) ;\n" % (
                name, round(box.left * scale), round(box.bottom * scale),
                round(box.right * scale), round(box.top * scale)))
            count += 1
    print("fill_def: %-9s %7d rectangles" % (name, count))
    if count == 0:
        fail("no fill on %s" % name)

ended = False
with open(def_file) as source, open(filled_file, "w") as target:
    for line in source:
        if line.startswith("FILLS "):
            fail("%s has fill already" % def_file)
        if line.startswith("END DESIGN"):
            target.write("FILLS %d ;\n" % len(statements))
            target.writelines(statements)
            target.write("END FILLS\n\n")
            ended = True
        target.write(line)
if not ended:
    fail("%s has no END DESIGN" % def_file)
print("fill_def: wrote %s in %.0f s" % (filled_file, time.time() - start))
