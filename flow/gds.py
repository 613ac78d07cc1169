"""Streams the routed DEF to GDS with the kit's cell and SRAM layouts in place of their abstracts."""

import os
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macro = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lefs = [os.path.join(kit, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", macro + ".lef")]
layouts = [os.path.join(kit, "gds", name) for name in ("sg13g2_stdcell.gds", macro + ".gds")]
via_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}


def fail(message):
    print("gds: " + message)
    sys.exit(1)


# The technology's reader options find LEF files beside the DEF unless they are named, and a via
# without its LEF is streamed empty, so every LEF and the layer map are given by full path.
technology = pya.Technology()
technology.load(os.path.join(kit, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(kit, "sg13g2.map")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
# The abstracts that the DEF reader made are emptied and filled from the kit's GDS, whose
# other cells are dropped afterwards.
placed = {inst.cell.name for inst in top.each_inst() if not inst.cell.name.startswith("VIA_")}
for cell in layout.each_cell():
    if cell.name in placed:
        cell.clear()
for path in layouts:
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    fail("no layout for %d cells, such as %s" % (len(empty), empty[0]))

# signal vias
uses = {}
for inst in top.each_inst():
    uses[inst.cell_index] = uses.get(inst.cell_index, 0) + 1
counts = {}
for name, (number, datatype) in via_layers.items():
    index = layout.find_layer(number, datatype)
    counts[name] = 0 if index is None else sum(
        count for cell, count in uses.items()
        if layout.cell(cell).name.startswith("VIA_") and not layout.cell(cell).shapes(index).is_empty())
print("gds: via instances " + ", ".join("%s %d" % item for item in counts.items()))
if min(counts[name] for name in ("Via1", "Via2", "Via3", "Via4")) == 0:
    fail("a via layer is empty, so the DEF's vias were not resolved")

layout.write(gds_file)
print("gds: wrote %s, %d placed cells" % (gds_file, len(placed)))
