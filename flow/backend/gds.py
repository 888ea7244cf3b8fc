# Partition GDS from the final DEF

import json
import os
import re
import sys

import pya

kit = json.load(open("build/kit/kit.json"))

# Read the DEF with the platform's layer map
# KLayout resolves relative LEF paths from the DEF's folder and then drops the signal vias
# with a warning only, so every LEF is passed with its absolute path.
technology = pya.Technology()
technology.load(kit["klayout_tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in [kit["tech_lef"]] + kit["cell_lefs"] + kit["macro_lefs"]]
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
print(f"gds: reading {design_def}")
layout.read(design_def, options)
top = layout.cell(design)

# Empty the LEF abstracts and read the cells' layout in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in kit["gds"]:
    print(f"gds: merging {path}")
    layout.read(path)

# Copy the design's tree alone, so that unused library cells stay out
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# Refuse empty cells other than the SRAMs, which have no layout in the kit
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if re.match(r"fakeram", cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error, {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: error, orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(design_gds)
print(f"gds: wrote {design_gds} with {final.cells()} cells")
