#!/usr/bin/env python3
"""Copy a GDS file with one fill box added to a structure under its top cell."""
import sys

import klayout.db as db

source, target, name, layer = sys.argv[1:5]
x1, y1, x2, y2 = (float(value) for value in sys.argv[5:9])
number, datatype = (int(value) for value in layer.split('/'))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# A structure that is not there yet is made and placed in the top cell
cell = layout.cell(name)
if cell is None:
    cell = layout.create_cell(name)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
cell.shapes(layout.layer(number, datatype)).insert(box)
print(f'{name}: box {box} on {number}/{datatype} added')

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
