import os
import re
import sys

import klayout.db as db

def_path, gds_path, top_name = sys.argv[1:4]

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file names its LEF relative to its own folder, which fails from a
# build folder and loses the vias with only a warning. The LEFs are given in full.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)

# CELL LAYOUTS
# The cells read from the LEFs are emptied and filled from the kit's GDS. Vias keep
# the geometry that the DEF reader made.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top)

# CHECKS
# Only the register files may stay empty (GDS_ALLOW_EMPTY), since they have no GDS
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in final.each_cell():
    if cell.name == top_name:
        continue
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"gds: {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: {cell.name} is not placed in {top_name}")
        errors += 1
empty = sorted({cell.name for cell in final.each_cell() if cell.is_empty()})
print(f"gds: {final.cells()} cells, empty by GDS_ALLOW_EMPTY: {', '.join(empty) or 'none'}")
if errors:
    sys.exit(f"gds: {errors} errors, {gds_path} not written")

final.write(gds_path)
print(f"gds: wrote {gds_path}")
