# ------------------------------------------------------------------
# merge_gds.py: routed top DEF and cell layouts into one GDS
# ------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------

# The LEF paths are made whole, because the reader takes relative ones
# from the DEF's folder and, failing to find one, makes empty cells
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: the DEF has no cell {args.top}")

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# Each cell that the DEF places takes its drawn layout, in place of the
# abstract that the LEF gave
macros = set()
for lef in args.lef:
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
used = {layout.cell(index).name for index in top.called_cells()} & macros
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    names = {cell.name for cell in library.each_cell()}
    drawn |= names & used
    layout.read(gds, cell_options)

missing = sorted(name for name in used if name not in drawn)
if missing:
    sys.exit(f"merge_gds: {len(missing)} placed cells have no drawn layout, first: {missing[:10]}")

# Cells read from the libraries that the design does not place go
for index in list(layout.top_cells()):
    if index.name != args.top:
        layout.delete_cell_rec(index.cell_index())

layout.write(args.out)
print(f"merge_gds: {args.out} holds {len(used)} cells, all drawn")
