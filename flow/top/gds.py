# GDS from the final DEF, partition or top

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
# The partition's abstract and GDS are passed as block_lefs and block_gds
block_lef_list = globals().get("block_lefs", "").split()
block_gds_list = globals().get("block_gds", "").split()
config.lef_files = [os.path.abspath(path) for path in [kit["tech_lef"]] + kit["cell_lefs"] + kit["macro_lefs"] + block_lef_list]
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
kit_cells = set()
for path in kit["gds"]:
    print(f"gds: merging {path}")
    layout.read(path)
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

# Merge each block's GDS into its abstract's cell
# The block's own cells (vias and the like) take the block's name as a prefix, so that a cell
# of the same name at this level is not merged with a different one. The SRAMs' empty cells keep
# their names, since the kit has no layout for them and they stay black boxes under those names.
for path in block_gds_list:
    print(f"gds: merging block {path}")
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.cell_index() != block_top.cell_index() and cell.name not in kit_cells and not cell.is_empty():
            cell.name = f"{block_top.name}_{cell.name}"
    renamed = os.path.join(os.path.dirname(design_gds), f"{block_top.name}_merge.gds")
    block.write(renamed)
    layout.read(renamed)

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
