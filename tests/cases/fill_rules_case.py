# Writes a small GDS that breaks each rule of signoff/rules/fill.drc once:
# two Metal3 bars 0.26 um apart (the first pattern of release 1.5), a Metal2
# bar 0.8 um wide, and an Activ square 5.5 um wide
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hcm")


def box(number, left, bottom, right, upper):
    top.shapes(layout.layer(number, 22)).insert(db.DBox(left, bottom, right, upper))


box(30, 0.0, 0.0, 4.0, 1.0)
box(30, 0.0, 1.26, 4.0, 2.26)
box(10, 10.0, 0.0, 10.8, 4.0)
box(1, 20.0, 0.0, 25.5, 5.5)
layout.write(sys.argv[1])
