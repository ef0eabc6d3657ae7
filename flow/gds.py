"""GDS of the routed level"""
import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# Read the DEF with the kit's layer map and every LEF by its full path, because the
# technology file's own LEF paths are relative to a folder that is not ours
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(f"{build}/final.def", options)
print(f"{level}: read {build}/final.def")

# Empty every cell but the top and the DEF's vias, so that the cells' own GDS fills them
top = layout.cell(level)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the kit's cells, then each hardened block, whose GDS replaces its abstract
for path in os.environ["CELL_GDS"].split():
    layout.read(path)
    print(f"{level}: merged {path}")
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in os.environ.get("BLOCK_GDS", "").split():
    layout.read(path, block_options)
    print(f"{level}: merged {path}")

# Copy the top and what it uses, and check that every cell has a layout
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(level)
final_top.copy_tree(top)
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            print(f"{level}: {cell.name} has no layout and stays a black box")
        else:
            print(f"{level}: ERROR: {cell.name} has no layout")
            errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"{level}: ERROR: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

final.write(f"{build}/final.gds")
print(f"{level}: wrote {build}/final.gds with {final.cells()} cells")
