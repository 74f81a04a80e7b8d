# Fill stage, last step: the streamed database with the fill structures
#
# usage: fill_merge.py CELLS.gds FILL.gds OUT.gds
import sys

import klayout.db as db

cells_file, fill_file, out_file = sys.argv[1:4]

layout = db.Layout()
layout.read(cells_file)
top = layout.cell("hcm")
fill = db.Layout()
fill.read(fill_file)
if top is None or fill.cell("hcm") is None:
    sys.exit(f"{cells_file} and {fill_file} must both hold the structure hcm")

# Each fill structure is copied whole and instanced once by the top structure
count = 0
for instance in fill.cell("hcm").each_inst():
    source = instance.cell
    if layout.has_cell(source.name):
        sys.exit(f"{cells_file} already holds a structure {source.name}")
    copy = layout.create_cell(source.name)
    copy.copy_tree(source)
    top.insert(db.CellInstArray(copy.cell_index(), db.Trans()))
    count += 1
if count == 0:
    sys.exit(f"{fill_file} holds no fill structure")

# No time stamps, so that a rebuild gives the same bytes
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"{out_file}: {count} fill structures in {top.name}")
