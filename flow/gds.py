"""Streams the routed DEF to GDS and merges the layouts of the cells and memories.

Run as: klayout -zz -r flow/gds.py -rd design=DEF -rd kit=KIT -rd out=GDS
"""

import glob
import os
import sys

import pya

def_file = os.path.abspath(globals()["design"])
kit = os.path.abspath(globals()["kit"])
out_file = globals()["out"]
platform = os.path.join(kit, "platform")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
# LEF paths in a technology file count from the DEF's folder, so every LEF
# is named here by its full path instead, or vias would go missing.
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] \
    + sorted(glob.glob(os.path.join(kit, "sram", "lef", "*.lef")))
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts, which are cleared first so that
# their pin and obstruction shapes stay out of the stream.
cell_gds = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] \
    + sorted(glob.glob(os.path.join(kit, "sram", "gds", "*.gds")))
laid = set()
for name in cell_gds:
    library = pya.Layout()
    library.read(name)
    laid.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in laid:
        cell.clear()
for name in cell_gds:
    layout.read(name)

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty():
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells, first {missing[:5]}")
    sys.exit(1)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

if len(layout.top_cells()) != 1:
    names = [cell.name for cell in layout.top_cells()]
    print(f"gds: {len(names)} top cells {names[:5]}")
    sys.exit(1)

layout.write(out_file)
print(f"gds: {out_file} with {layout.cells()} cells")
