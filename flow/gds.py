# -----------------------------------------------------------------------------
# gds.py  Final GDS from the routed DEF and the cells' layouts
# -----------------------------------------------------------------------------

import os
import sys

import pya

lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
cell_layouts = os.environ["CELL_GDS_FILES"].split()

# Each placed master is replaced by the layout that its LEF names as FOREIGN,
# taken from the standard cells' and the SRAMs' GDS files.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.environ["GDS_LAYER_MAP"]
lefdef.lef_files = lef_files
lefdef.macro_layout_files = cell_layouts
lefdef.macro_resolution_mode = 0
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.top_cell()

# A master left with its LEF view alone has no device layer. The GDS would
# pass the merge silently, so it is stopped here.
def fail(message):
    print("gds: " + message, file=sys.stderr)
    sys.exit(1)


activ = layout.find_layer(1, 0)
if activ is None:
    fail("no Activ shapes at all, the cells' layouts were not found")
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith(("VIA_", "sg13g2_fill")):
        continue
    if cell.bbox_per_layer(activ).empty():
        missing.append(cell.name)
if missing:
    fail("masters without a drawn layout: " + " ".join(sorted(missing)[:10]))

layout.write(os.environ["GDS_FILE"])
print("gds: wrote %s, top cell %s, %d cells" % (os.environ["GDS_FILE"], top.name, layout.cells()))
