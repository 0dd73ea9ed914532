# -----------------------------------------------------------------------------
# fill_keepout.py  Fill taken off named nets of a filled GDS
# -----------------------------------------------------------------------------

import os
import re
import sys
import time

import pya

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
DENSITY = ["Activ"] + ROUTING
WIRE_WIDTH = 0.4         # wires as drawn boxes, at about their widest
WINDOW_UM = 800.0        # density windows as the kit's deck places them
WINDOW_STEP_UM = 400.0


def fail(message):
    print("fill keep-out: " + message, file=sys.stderr)
    sys.exit(1)


started = time.time()

# =============================================================================
# Keep-out list
# =============================================================================

# A 'distances' row gives the keep-out on the net's own layer, the layers
# next to it and the layers two levels off. A 'net' row names a net of the
# DEF and the reason that its fill goes.
distances = None
nets = {}
with open(os.environ["KEEPOUT_FILE"]) as source:
    for number, line in enumerate(source, 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "distances" and len(fields) == 4:
            distances = [float(value) for value in fields[1:]]
        elif fields[0] == "net" and len(fields) >= 3:
            nets[fields[1]] = " ".join(fields[2:])
        else:
            fail("%s line %d is not understood: %s" % (os.environ["KEEPOUT_FILE"], number, line.strip()))
if distances is None or not nets:
    fail("%s gives no distances or no net" % os.environ["KEEPOUT_FILE"])

layout = pya.Layout()
layout.read(os.environ["GDS_FILE"])
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return round(value / dbu)


view = pya.LayoutView()
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
kit_layers = {node.name: (node.source_layer, node.source_datatype) for node in view.each_layer()}
wanted = {"prBoundary.boundary"} | {name + suffix for name in DENSITY for suffix in (".drawing", ".filler")}
if wanted - set(kit_layers):
    fail("the layer map has no " + " ".join(sorted(wanted - set(kit_layers))))


def layer(name):
    return layout.layer(*kit_layers[name])


outline = pya.Region(top.shapes(layer("prBoundary.boundary")))
if outline.is_empty():
    fail("the top cell %s has no outline on prBoundary.boundary" % top.name)
frame = outline.bbox()

# =============================================================================
# Wires of the named nets
# =============================================================================

segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
wires = {metal: pya.Region() for metal in ROUTING}
lengths = {name: {metal: 0.0 for metal in ROUTING} for name in nets}
half = to_dbu(WIRE_WIDTH / 2)
def_scale = None
found = set()
with open(os.environ["DEF_FILE"]) as source:
    in_nets = False
    net_lines = []
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_scale = 1.0 / int(line.split()[3]) / dbu
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if line.lstrip().startswith("- "):
            net_lines = []
        net_lines.append(line)
        if not line.rstrip().endswith(";"):
            continue
        name = net_lines[0].split()[1].replace("\\", "")
        if name not in nets:
            continue
        found.add(name)
        for wire in net_lines:
            match = segment.search(wire)
            if not match or match.group(1) not in ROUTING:
                continue
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            x1, y1, x2, y2 = (round(value * def_scale) for value in (x1, y1, x2, y2))
            box = pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            wires[match.group(1)].insert(box)
            lengths[name][match.group(1)] += (abs(x2 - x1) + abs(y2 - y1)) * dbu
if def_scale is None:
    fail("no UNITS line in " + os.environ["DEF_FILE"])
if set(nets) - found:
    fail("nets not found in %s: %s" % (os.environ["DEF_FILE"], " ".join(sorted(set(nets) - found))))
for name in sorted(nets):
    if not any(lengths[name].values()):
        fail("net %s has no routed wire in %s" % (name, os.environ["DEF_FILE"]))
    routed = ", ".join("%s %.1f um" % (metal, length) for metal, length in lengths[name].items() if length)
    print("fill keep-out: net %s: %s (%s)" % (name, routed, nets[name]))

# =============================================================================
# Fill taken off
# =============================================================================

# Whole fill shapes that reach into a keep-out go, so every shape left is
# one that the fill placed, at its spacing and size.
window_size, window_step = to_dbu(WINDOW_UM), to_dbu(WINDOW_STEP_UM)


def window_starts(low, high):
    starts = [low + index * window_step for index in range(max(1 + (high - low - window_size) // window_step, 1))]
    if high > starts[-1] + window_size:
        starts.append(high - window_size)
    return starts


windows = [pya.Box(x, y, x + window_size, y + window_size)
           for x in window_starts(frame.left, frame.right) for y in window_starts(frame.bottom, frame.top)]


def densities(name):
    shapes = pya.Region(top.begin_shapes_rec(layer(name + ".drawing")))
    shapes += pya.Region(top.shapes(layer(name + ".filler")))
    shapes.merge()
    return (shapes.area() / frame.area(), min(shapes.area(window) / window.area() for window in windows))


report = open(os.environ["KEEPOUT_REPORT"], "w")
report.write("Fill taken off the named nets, and every layer's density before and after\n\n")
report.write("%-10s %8s %11s %9s %9s %9s %9s\n"
             % ("layer", "shapes", "area_um2", "global", "global", "window", "window"))
report.write("%-10s %8s %11s %9s %9s %9s %9s\n" % ("", "removed", "removed", "before", "after", "before", "after"))
for name in DENSITY:
    before = densities(name)
    removed_count, removed_area = 0, 0.0
    if name in ROUTING:
        level = ROUTING.index(name)
        keep = pya.Region()
        for step, distance in enumerate(distances):
            for other in {level - step, level + step}:
                if distance and 0 <= other < len(ROUTING):
                    keep += wires[ROUTING[other]].sized(to_dbu(distance))
        fill_layer = layer(name + ".filler")
        fill = pya.Region(top.shapes(fill_layer))
        removed = fill.interacting(keep)
        removed_count, removed_area = removed.count(), removed.area() * dbu * dbu
        if removed_count:
            top.shapes(fill_layer).clear()
            top.shapes(fill_layer).insert(fill - removed)
    after = densities(name)
    report.write("%-10s %8d %11.1f %8.2f%% %8.2f%% %8.2f%% %8.2f%%\n"
                 % (name, removed_count, removed_area, 100 * before[0], 100 * after[0],
                    100 * before[1], 100 * after[1]))
report.close()
print(open(os.environ["KEEPOUT_REPORT"]).read())

layout.write(os.environ["FILLED_GDS_FILE"])
print("fill keep-out: wrote %s in %.0f s" % (os.environ["FILLED_GDS_FILE"], time.time() - started))
