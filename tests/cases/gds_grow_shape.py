#!/usr/bin/env python3
"""Copy a GDS file with the first box of one cell grown by 10 nm on each side."""
import sys

import klayout.db as db

source, target, name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(name)
if cell is None:
    sys.exit(f'{source}: no cell {name}')

for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
    boxes = [shape for shape in cell.shapes(index).each(db.Shapes.SBoxes)]
    if boxes:
        grown = boxes[0].box.enlarged(round(0.01 / layout.dbu))
        print(f'{name}: box {boxes[0].box} on {layout.get_info(index)} grown to {grown}')
        boxes[0].box = grown
        break
else:
    sys.exit(f'{source}: {name} holds no box')
layout.write(target)
