# -----------------------------------------------------------------------------
# routed_image.py  Picture of the routed layout from its GDS
# -----------------------------------------------------------------------------

import os

import pya

# Metal layers of the kit by GDS number, lowest first
colours = {
    (8, 0):   0x4060c0,
    (10, 0):  0xc04040,
    (30, 0):  0x40a040,
    (50, 0):  0xc0a020,
    (67, 0):  0x8040c0,
    (126, 0): 0x808080,
}

view = pya.LayoutView()
view.load_layout(os.environ["GDS_FILE"], False)
view.clear_layers()
for (layer, datatype), colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d" % (layer, datatype)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "1600"))
view.save_image(os.environ["IMAGE_FILE"], width, round(width * 1430 / 1600))
