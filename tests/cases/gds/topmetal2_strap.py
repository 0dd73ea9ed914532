# -----------------------------------------------------------------------------
# topmetal2_strap.py  A block GDS with a stray TopMetal2 strap
# -----------------------------------------------------------------------------

# Writes the GDS named on the command line: a Metal5 and a TopMetal1 strap,
# which are allowed, and one TopMetal2 strap with its TopVia2, which are not.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("difrx")
straps = {
    (67, 0):  db.DBox(0, 0, 200, 2),
    (126, 0): db.DBox(0, 10, 200, 14),
    (133, 0): db.DBox(100, 20, 100.9, 20.9),
    (134, 0): db.DBox(0, 20, 200, 25),
}
for (layer, datatype), box in straps.items():
    top.shapes(layout.layer(layer, datatype)).insert(box)
layout.write(sys.argv[1])
