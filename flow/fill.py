"""Adds metal fill to the streamed layout, as flat shapes on the kit's fill datatype in the top cell."""

import os
import re
import sys
import time

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macro_lefs = [os.path.join(kit, "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
worker_threads = int(threads)

WIRE, PIN, FILL, NO_FILL = 0, 2, 22, 23

# Each layer is filled with pieces cut from the free area on a fixed grid, so that no piece
# exceeds the kit's largest fill width. The free area keeps the layer's fill spacing to wires,
# pins and the die edge, and pieces narrower than the smallest fill width are dropped.
# layer: GDS layer, space to wires and the edge, piece width and height, gap between pieces,
# smallest width (um)
layers = {
    "Metal1": (8, 0.42, 4.58, 4.58, 0.42, 1.0),
    "Metal2": (10, 0.42, 4.58, 4.58, 0.42, 1.0),
    "Metal3": (30, 0.42, 4.58, 4.58, 0.42, 1.0),
    "Metal4": (50, 0.42, 4.0, 4.0, 1.0, 1.0),
    "Metal5": (67, 0.42, 4.0, 4.0, 1.0, 1.0),
    # TopMetal1 keeps 3.1 um where the rules ask for 3.0, the margin that the kit's own filler
    # keeps too.
    "TopMetal1": (126, 3.1, 5.0, 10.0, 3.1, 5.0),
}
TILE = 200.0


def fail(message):
    print("fill: " + message)
    sys.exit(1)


def read_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
            blocked = set(re.findall(r"LAYER\s+(\w+)", obstruction.group(1))) if obstruction else set()
            macros[name] = (float(size.group(1)), float(size.group(2)), blocked)
    return macros


class Total(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


start = time.time()
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
die_area = die.area()

# macro outlines on the layers that their abstracts obstruct
macros = read_macros(macro_lefs)
blocked = {name: pya.Region() for name in layers}
placed = 0
for inst in top.each_inst():
    if inst.cell.name not in macros:
        continue
    width, height, obstructed = macros[inst.cell.name]
    outline = pya.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
    for name in obstructed & set(layers):
        blocked[name].insert(outline.to_itype(dbu))
    placed += 1
print("fill: %d macros, none filled on %s" % (placed, ", ".join(sorted({
    name for name in layers if not blocked[name].is_empty()}))))
if placed == 0:
    fail("no macro of %s is placed" % ", ".join(sorted(macros)))

# keep-away around the wires of nets that the fill would slow too much
keepaway = {name: pya.Region() for name in layers}
if keepaway_file:
    with open(keepaway_file) as handle:
        for line in handle:
            name, x1, y1, x2, y2 = line.split()
            keepaway[name].insert(pya.DBox(float(x1), float(y1), float(x2), float(y2)).to_itype(dbu))
    print("fill: keep-away on %s" % ", ".join(
        "%s %d" % (name, region.count()) for name, region in keepaway.items() if not region.is_empty()))

for name, (number, space, width, height, gap, smallest) in layers.items():
    space_dbu = round(space / dbu)
    gap_dbu = round(gap / dbu)
    pitch_x = round((width + gap) / dbu)
    pitch_y = round((height + gap) / dbu)

    # grid cuts between pieces, from the inner edge of the free area
    origin_x = die.left + space_dbu
    origin_y = die.bottom + space_dbu
    cuts = pya.Region()
    for x in range(origin_x + pitch_x - gap_dbu, die.right, pitch_x):
        cuts.insert(pya.Box(x, die.bottom, x + gap_dbu, die.top))
    for y in range(origin_y + pitch_y - gap_dbu, die.top, pitch_y):
        cuts.insert(pya.Box(die.left, y, die.right, y + gap_dbu))

    # Tiles are whole multiples of the pitch and start in a cut, so that no piece crosses a
    # tile edge.
    pieces = pya.Region()
    metal = Total()
    # the processor holds no reference to region inputs, so they are kept here
    inside = pya.Region(die).sized(-space_dbu)
    macro = blocked[name].sized(space_dbu)
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = worker_threads
    processor.frame = die.to_dtype(dbu)
    processor.tile_origin((origin_x - gap_dbu / 2) * dbu, (origin_y - gap_dbu / 2) * dbu)
    processor.tile_size(pitch_x * dbu * round(TILE / (pitch_x * dbu)), pitch_y * dbu * round(TILE / (pitch_y * dbu)))
    processor.tile_border(2 * space, 2 * space)
    processor.input("wire", layout, top.cell_index(), pya.LayerInfo(number, WIRE))
    processor.input("pin", layout, top.cell_index(), pya.LayerInfo(number, PIN))
    processor.input("nofill", layout, top.cell_index(), pya.LayerInfo(number, NO_FILL))
    processor.input("inside", inside)
    processor.input("macro", macro)
    processor.input("keepaway", keepaway[name])
    processor.input("cuts", cuts)
    processor.var("space", space_dbu)
    processor.var("gap", gap_dbu)
    processor.var("smallest", round(smallest / dbu))
    processor.var("half", round(smallest / dbu / 2))
    processor.output("pieces", pieces)
    processor.output("metal", metal)
    # Sizing down and up drops what is narrower than the smallest width, but not two corners
    # that face each other across a piece, so the width and space checks drop those pieces too.
    # A corner-to-corner marker has no area and touches nothing until it is enlarged.
    processor.queue("""
      var drawn = wire + pin;
      var free = (_tile & inside) - drawn.sized(space) - nofill - macro - keepaway - cuts;
      var kept = free.sized(1 - half).sized(half - 1).merged;
      kept = kept - kept.interacting((kept.width_check(smallest) + kept.space_check(gap)).polygons(1));
      _output(pieces, kept);
      _output(metal, (drawn.merged & _tile).area);
    """)
    processor.execute("fill " + name)

    top.shapes(layout.layer(number, FILL)).insert(pieces)
    fill_share = pieces.area() / die_area
    metal_share = metal.value / die_area
    print("fill: %-9s %7d pieces, fill %5.2f%%, with the drawn metal %5.2f%%" % (
        name, pieces.count(), 100 * fill_share, 100 * (fill_share + metal_share)))
    sys.stdout.flush()

layout.write(fill_file)
print("fill: wrote %s in %.0f s" % (fill_file, time.time() - start))
