# -----------------------------------------------------------------------------
# image.py  Picture of a placed layout from its DEF
# -----------------------------------------------------------------------------

import os
import re

import pya


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def placed_components(def_file):
    text = open(def_file).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    return re.findall(pattern, section, re.S)

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
lefdef.lef_files = lef_files
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"

design = pya.Layout()
design.read(os.environ["DEF_FILE"], options)
design_top = design.top_cell()

# The picture holds boxes for the instances, macros apart from cells, and
# the top level's own pins, blockages and supply straps.
picture = pya.Layout()
picture.dbu = design.dbu
top = picture.create_cell(design_top.name)

colours = {
    "MACROS":        0x505060,
    "CELLS":         0x4080e0,
    "PLACEMENT_BLK": 0xe0b000,
    "Metal5":        0x20a0a0,
    "TopMetal1":     0x30b040,
    "Metal2.PIN":    0xd00000,
    "Metal3.PIN":    0xd00000,
}
layers = {name: picture.layer(pya.LayerInfo(name)) for name in colours}

sizes = master_sizes(lef_files)
units = round(1 / design.dbu)
for master, x, y, orientation in placed_components(os.environ["DEF_FILE"]):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    kind = "MACROS" if min(width, height) > 50 else "CELLS"
    top.shapes(layers[kind]).insert(box)

for index in design.layer_indexes():
    name = design.get_info(index).name
    if name in layers and name not in ("MACROS", "CELLS"):
        top.shapes(layers[name]).insert(design_top.shapes(index))

view = pya.LayoutView()
view.show_layout(picture, False)
view.add_missing_layers()
for layer in view.each_layer():
    name = layer.source_name
    layer.fill_color = colours[name]
    layer.frame_color = colours[name]
    layer.dither_pattern = 0 if name in ("CELLS", "Metal2.PIN", "Metal3.PIN") else 2

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1600, 1400)
