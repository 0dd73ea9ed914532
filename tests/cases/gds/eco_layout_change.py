# -----------------------------------------------------------------------------
# eco_layout_change.py  A copy of a block GDS with one bad change
# -----------------------------------------------------------------------------

# Reads the GDS named second on the command line and writes the third, with
# the change named first.

import sys

import klayout.db as db

FILLER   = 22
FILLED   = [1, 8, 10, 30, 50, 67, 126]
ACTIV    = 1
METAL5   = 67

change, source, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def first_shape(number):
    shapes = top.shapes(layout.layer(number, FILLER))
    return min(shapes.each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left))


# One Activ fill shape moved by 0.1 um
if change == "activ-filler-moved":
    first_shape(ACTIV).transform(db.DTrans(db.DVector(0.1, 0)))

# Unfilled, with a Metal5 wire across the first Metal5 fill shape
elif change == "wire-on-kept-fill":
    fill = first_shape(METAL5).dbbox()
    for number in FILLED:
        top.shapes(layout.layer(number, FILLER)).clear()
    wire = db.DBox(fill.left - 1.0, fill.center().y - 0.1, fill.right + 1.0, fill.center().y + 0.1)
    top.shapes(layout.layer(METAL5, 0)).insert(wire)

# A Metal5 wire added across the first Metal5 fill shape, fill kept
elif change == "metal5-wire":
    fill = first_shape(METAL5).dbbox()
    wire = db.DBox(fill.left - 1.0, fill.center().y - 0.1, fill.right + 1.0, fill.center().y + 0.1)
    top.shapes(layout.layer(METAL5, 0)).insert(wire)

# The first placed standard cell moved by 0.48 um
elif change == "cell-moved":
    cells = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_")]
    if not cells:
        sys.exit("no standard cell placed in " + top.name)
    first = min(cells, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
    first.transform(db.DTrans(db.DVector(0.48, 0)))

# Files that can't be compared
elif change == "top-renamed":
    top.name = top.name + "_copy"
elif change == "dbu-changed":
    layout.dbu = layout.dbu / 2
elif change == "two-top-cells":
    layout.create_cell(top.name + "_spare")
else:
    sys.exit("no change " + change)
layout.write(target)
