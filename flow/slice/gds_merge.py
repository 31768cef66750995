# ------------------------------------------------------------------
# gds_merge.py: routed DEF and cell layouts into one GDS
# ------------------------------------------------------------------

import os
import sys

import klayout.db as db

tech_file = os.environ["MERGE_TECH"]
lef_files = os.environ["MERGE_LEFS"].split()
cell_gds = os.environ["MERGE_CELL_GDS"].split()
def_file = os.environ["MERGE_DEF"]
gds_file = os.environ["MERGE_GDS"]
top_name = os.environ["MERGE_TOP"]
empty_allowed = os.environ.get("MERGE_ALLOW_EMPTY", "")

# ------------------------------------------------------------------
# Reader settings
# ------------------------------------------------------------------

# The platform's technology gives the layer map (wires on datatype 0,
# pins on 251, labels on 2). Its LEF paths count from the DEF's folder,
# and a DEF read from elsewhere would lose its vias, so every LEF is
# named here by its full path.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 0
lefdef.read_lef_with_def = False

# ------------------------------------------------------------------
# Read and merge
# ------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds merge: the DEF holds no cell {top_name}")

# Every placed cell must come from the kit's cell layouts, not from its
# LEF. The SRAMs have no layout in the kit, so they stay empty cells,
# black boxes whose pins the LEF gives.
drawn = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

masters = set()
for path in lef_files:
    with open(path) as handle:
        masters.update(line.split()[1] for line in handle if line.startswith("MACRO "))

placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = []
for cell in layout.each_cell():
    if cell.name not in placed or cell.name not in masters:
        continue
    if empty_allowed and cell.name.startswith(empty_allowed):
        cell.clear_shapes()
        cell.clear_insts()
    elif cell.name not in drawn:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds merge: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------

layout.write(gds_file)
print(f"gds merge: {top_name} with {len(placed)} cell kinds written to {gds_file}")
