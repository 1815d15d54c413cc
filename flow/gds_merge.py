# GDS merge
#
# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=DEF -rd out=GDS -rd tech=LYT
#         -rd lefs="..." -rd cells="..." -rd allow_empty=REGEXP -rd top=NAME

import re
import sys

import pya

lef_files = lefs.split()
cell_files = cells.split()

# Read the routed DEF with the platform's layer map
# Cells are read as references only, so that their layouts come from the cell libraries.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {def_file}")
print(f"gds: read {def_file}, {layout.cells()} cells")

# Fill the cell references from the libraries
for path in cell_files:
    layout.read(path)
    print(f"gds: read {path}")

# Drop library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Check that every used cell has a layout
allowed = re.compile(allow_empty)
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            print(f"gds: {cell.name} has no layout and stays a black box")
if empty:
    sys.exit(f"gds: no layout for {', '.join(sorted(empty))}")

# Write the merged layout
# Time stamps are left out, so that an unchanged layout gives the same bytes.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds: wrote {out}")
