# -----------------------------------------------------------------------------
# fill_labels.py  Net labels on a copy of the GDS for extraction
# -----------------------------------------------------------------------------

import os
import re
import sys

import pya

source_gds = os.environ["FILL_SOURCE_GDS"]
output_gds = os.environ["FILL_OUTPUT_GDS"]
def_file = os.environ["FILL_DEF"]
label_file = os.environ["FILL_LABELS"]
filled_copy = os.environ["FILL_KIND"] == "filled"

# Drawing layers of the routing, by GDS layer number
routing_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

# The layout viewer ends with status 0 on sys.exit with a message, so a
# failure prints its message and exits with 1.
def fail(message):
    print("fill_labels: " + message, file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
layout.read(source_gds)
top = layout.top_cell()

# SRAMs as empty boxes
# The fill keeps out of the SRAMs, so their insides add the same to both
# extractions and are left out to save time.
srams = 0
for cell in list(layout.each_cell()):
    if cell.name.startswith("RM_IHPSG13") and cell.name.endswith("_bm_bist"):
        cell.prune_subcells()
        cell.clear_shapes()
        srams += 1
if not srams:
    fail("no SRAM cell in %s" % source_gds)

# Filler cells left out
# Filler cells hold no signal and are most of the instances, and each adds
# to the extractor's work between cells. Both copies lose them alike.
fillers = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("sg13g2_fill_")]
if not fillers:
    fail("no filler cell in %s" % source_gds)
for index in fillers:
    layout.delete_cell(index)

# Fill as drawn metal
# The extractor has no capacitance rules for the fill datatype, so the
# metal fill is moved to the drawing datatype of its layer, where each shape
# is a floating node of its own.
moved = 0
for number in routing_layers.values():
    fill = layout.find_layer(number, 22)
    if fill is None:
        continue
    moved += top.shapes(fill).size()
    top.shapes(layout.layer(number, 0)).insert(top.shapes(fill))
    top.shapes(fill).clear()
if filled_copy != (moved > 0):
    fail("%d fill shapes in %s, which should be %s"
         % (moved, source_gds, "filled" if filled_copy else "unfilled"))

# Vias into the top cell
# The router's vias are cells of their own, which would split each net into
# one node per layer. Copied into the top cell, each net is one node.
via_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")]
for layer in layout.layer_indexes():
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_all_cells()
    shapes.select_cells(via_cells)
    shapes.min_depth = 1
    top.shapes(layer).insert(shapes)
for index in via_cells:
    layout.delete_cell(index)

# One label a net
# Each routed net gets the label nN on the first point of its first wire,
# since the DEF's net names do not survive as labels. The list of labels
# maps them back.
segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*\S+\s+\S+\s*\)")
units = None
layer_index = {name: layout.layer(number, 0) for name, number in routing_layers.items()}
count = 0
in_nets = False
net = None
labelled = True
with open(def_file) as source, open(label_file, "w") as labels:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
            labelled = False
            continue
        if labelled:
            continue
        match = segment.search(text)
        if match and match.group(1) in layer_index:
            x = int(round(int(match.group(2)) / units / layout.dbu))
            y = int(round(int(match.group(3)) / units / layout.dbu))
            name = "n%d" % count
            top.shapes(layer_index[match.group(1)]).insert(pya.Text(name, pya.Trans(x, y)))
            labels.write("%s %s\n" % (name, net))
            count += 1
            labelled = True

if units is None or not count:
    fail("no units or no routed net in %s" % def_file)

layout.write(output_gds)
print("fill_labels: %d nets labelled, %d via cells copied, %d SRAMs emptied, %d filler cells "
      "left out, %d fill shapes moved, %s" % (count, len(via_cells), srams, len(fillers), moved, output_gds))
