import os
import re
import sys

import pya

# Variables come from the command line (-rd NAME=VALUE). With fill given, the fill layout is
# laid into the top cell of the streamed one, and nothing else is done.
if "fill" in globals():
    layout = pya.Layout()
    layout.read(globals()["base"])
    top_name = layout.top_cell().name
    layout.read(globals()["fill"])
    if len(layout.top_cells()) != 1 or layout.top_cell().name != top_name:
        sys.exit(f"ERROR: the fill layout has another top cell than {top_name}")
    layout.write(globals()["out"])
    print(f"wrote {globals()['out']} with fill")
    sys.exit(0)

tech_file = globals()["tech"]
layer_map = globals()["layer_map"]
def_file = globals()["def_file"]
top = globals()["top"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds_files"].split()
allow_empty = globals().get("allow_empty", "")
out_file = globals()["out"]

# The technology names its LEF files relative to the DEF's folder. They are given here with
# full paths instead, or the streamed layout would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The abstracts from the LEF files are emptied and filled again from the cells' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

faults = []
for cell in result.each_cell():
    if cell.is_empty() and not (allow_empty and re.match(allow_empty, cell.name)):
        faults.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is not placed")
for fault in faults:
    print(f"ERROR: {fault}")
if faults:
    sys.exit(1)

result.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in result.each_cell())} cells")
