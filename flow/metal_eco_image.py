# -----------------------------------------------------------------------------
# metal_eco_image.py  Picture of wires a metal change adds and removes
# -----------------------------------------------------------------------------

import os
import sys

import pya

# Signal layers drawn, by GDS number
METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0)}
MARGIN_UM = 20.0

# Colours: unchanged wires, added wires, removed wires
UNCHANGED = 0xc8c8c8
ADDED     = 0xd02020
REMOVED   = 0x2040d0


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


base = read(os.environ["BASE_GDS"])
changed = read(os.environ["CHANGED_GDS"])
dbu = changed.dbu


def region(layout, gds):
    index = layout.find_layer(*gds)
    if index is None:
        sys.exit("metal eco image: no layer %d/%d" % gds)
    return pya.Region(layout.top_cell().begin_shapes_rec(index))


# The top cell's own wires hold every routed net, so only they are compared.
added = {}
removed = {}
for name, gds in METALS.items():
    before = pya.Region(base.top_cell().shapes(base.find_layer(*gds)))
    after = pya.Region(changed.top_cell().shapes(changed.find_layer(*gds)))
    added[name] = after - before
    removed[name] = before - after
changes = pya.Region()
for name in METALS:
    changes += added[name] + removed[name]
if changes.is_empty():
    sys.exit("metal eco image: the two layouts have the same wires")
frame = changes.bbox().enlarged(round(MARGIN_UM / dbu))
print("metal eco image: changes within %s um" % frame.to_dtype(dbu))

# A small layout of the frame: every wire grey, then the removed and added
# wires over it
picture = pya.Layout()
picture.dbu = dbu
top = picture.create_cell("change")
layers = []
for number, (name, gds) in enumerate(METALS.items()):
    wires = region(changed, gds) & pya.Region(frame)
    layer = picture.layer(100 + number, 0)
    top.shapes(layer).insert(wires)
    layers.append((layer, UNCHANGED))
removed_layer = picture.layer(200, 0)
added_layer = picture.layer(201, 0)
for name in METALS:
    top.shapes(removed_layer).insert(removed[name] & pya.Region(frame))
    top.shapes(added_layer).insert(added[name] & pya.Region(frame))
layers += [(removed_layer, REMOVED), (added_layer, ADDED)]

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for layer, colour in layers:
    info = picture.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d" % (info.layer, info.datatype)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if colour != UNCHANGED else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "800"))
height = round(width * frame.height() / frame.width())
view.save_image(os.environ["IMAGE_FILE"], width, height)
print("metal eco image: wrote %s, %d by %d" % (os.environ["IMAGE_FILE"], width, height))
