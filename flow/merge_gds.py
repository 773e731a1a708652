#------------------------------------------------------------------------------
# merge_gds.py
# DEF to GDS with the cells' own layouts
#------------------------------------------------------------------------------

import os
import sys

import pya


# The layout viewer ends a script's sys.exit() with status 0 and drops its
# message, so a failure prints and leaves through os._exit.
def fail(message):
    print(message, file=sys.stderr, flush=True)
    os._exit(1)


# ---- Routed design ----------------------------------------------------------

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = map_path
lefdef.lef_files = lef_paths.split(",")
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    fail(f"merge_gds: the DEF has no cell {top_name}")

# ---- Cell layouts -----------------------------------------------------------

# Each abstract that a library has a layout for is emptied, and the
# library's cells are then read into it by name.
library_cells = set()
for path in gds_paths.split(","):
    probe = pya.Layout()
    probe.read(path)
    library_cells.update(cell.name for cell in probe.each_cell())

masters = {layout.cell(index).name for index in top_cell.each_child_cell()}
for name in masters & library_cells:
    layout.cell(name).clear()

for path in gds_paths.split(","):
    layout.read(path)

missing = sorted(name for name in masters if name not in library_cells and layout.cell(name).is_empty())
if missing:
    fail("merge_gds: no layout for " + ", ".join(missing))

# ---- Pins -------------------------------------------------------------------

# The kit's map puts LEF and DEF pins on datatype 2 with their labels on 25,
# which is where its decks look, so no shapes are copied between datatypes.
pin_layers = [info for info in layout.layer_infos() if info.datatype == 2]
pins = sum(top_cell.shapes(layout.layer(info)).size() for info in pin_layers)
if pins == 0:
    fail("merge_gds: the top cell has no pin shapes")

# ---- Output -----------------------------------------------------------------

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(top_cell)
streamed.write(out_path)
print(f"merge_gds: {out_path} with {len(masters)} masters and {pins} pin shapes")
