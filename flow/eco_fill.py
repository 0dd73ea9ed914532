# -----------------------------------------------------------------------------
# eco_fill.py  ECO fill: released fill kept, changed layers refilled
# -----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import time

import pya

# Layers that fill.py fills. Activ lies below Metal1 and keeps its released
# fill in every ECO.
FILLED         = ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
REFILLABLE     = FILLED[1:]

# Spacing of fill to the wires of its own layer (um)
RULE_SPACE     = {"Activ":     0.42,    # AFil.c1
                  "Metal1":    0.42,    # MFil.c
                  "Metal2":    0.42,
                  "Metal3":    0.42,
                  "Metal4":    0.42,
                  "Metal5":    0.42,
                  "TopMetal1": 3.0}     # TM1Fil.c

TILE_UM        = 200.0

# Clock wires keep fill away on their own layer and up to two layers off, as
# drawn by fill.py: boxes CLOCK_WIDTH wide round each DEF segment.
ROUTING        = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CLOCK_REACH    = 2
CLOCK_WIDTH    = 0.4


def fail(message):
    print("eco fill: " + message, file=sys.stderr)
    sys.exit(1)


# Inputs
def input_file(name):
    path = os.environ.get(name, "")
    if not path:
        fail("%s is not set" % name)
    if not os.path.isfile(path):
        fail("%s %s does not exist" % (name, path))
    return path


started = time.time()
eco_gds = input_file("GDS_FILE")
eco_def = input_file("DEF_FILE")
released_gds = input_file("RELEASED_GDS_FILE")
released_def = input_file("RELEASED_DEF_FILE")
layer_properties = input_file("LAYER_PROPERTIES")
fill_script = input_file("FILL_SCRIPT")
filled_gds = os.environ.get("FILLED_GDS_FILE", "")
work = os.environ.get("FILL_WORK", "")
if not filled_gds or not work:
    fail("FILLED_GDS_FILE and FILL_WORK must be set")

refill = os.environ.get("FILL_LAYERS", "").split()
if not refill:
    fail("FILL_LAYERS names no layer to refill")
for name in refill:
    if name == "Activ":
        fail("Activ lies below Metal1, its released fill is kept in every ECO")
    if name not in REFILLABLE:
        fail("no fill layer %s, the layers that fill.py fills are %s" % (name, " ".join(REFILLABLE)))
kept = [name for name in FILLED if name not in refill]

# Kit layers by name
view = pya.LayoutView()
view.load_layer_props(layer_properties)
kit_layers = {node.name: (node.source_layer, node.source_datatype) for node in view.each_layer()}
wanted = {"prBoundary.boundary"} | {name + kind for name in FILLED for kind in (".drawing", ".pin", ".filler")}
if wanted - set(kit_layers):
    fail("the layer map has no " + " ".join(sorted(wanted - set(kit_layers))))


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("can't read %s: %s" % (path, str(error).splitlines()[0]))
    if len(layout.top_cells()) != 1:
        fail("%s has %d top cells, not one" % (path, len(layout.top_cells())))
    return layout


def shapes(layout, name):
    index = layout.find_layer(*kit_layers[name])
    return layout.top_cell().shapes(index) if index is not None else pya.Shapes()


eco = read(eco_gds)
released = read(released_gds)
top = eco.top_cell()
dbu = eco.dbu
if released.top_cell().name != top.name or released.dbu != dbu:
    fail("%s has top cell %s at %g um, %s has %s at %g um"
         % (eco_gds, top.name, dbu, released_gds, released.top_cell().name, released.dbu))
for name in FILLED:
    if not shapes(eco, name + ".filler").is_empty():
        fail("%s is filled already, it has shapes on %s.filler" % (eco_gds, name))
outline = pya.Region(shapes(eco, "prBoundary.boundary"))
if outline.is_empty():
    fail("the top cell %s has no outline on prBoundary.boundary" % top.name)
frame = outline.bbox()


def recursive(layout, name):
    index = layout.find_layer(*kit_layers[name])
    if index is None:
        return pya.Region()
    return layout.top_cell().begin_shapes_rec(index)


class Parts(pya.TileOutputReceiver):
    def __init__(self):
        self.parts = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.parts.append(obj.dup() if hasattr(obj, "dup") else obj)


# =============================================================================
# Kept fill against the ECO's wires
# =============================================================================

# The released fill of a kept layer must not touch or come closer than the
# rules' spacing to the ECO's wires and pins on that layer. Each released
# layer's metal and the ECO's are measured in the same pass for the density.
tiles = pya.TilingProcessor()
tiles.dbu = dbu
tiles.frame = frame.to_dtype(dbu)
tiles.tile_size(TILE_UM, TILE_UM)
tiles.tile_border(2 * max(RULE_SPACE.values()), 2 * max(RULE_SPACE.values()))
tiles.threads = int(os.environ.get("NUM_CORES", "1"))
old_fill = {name: pya.Region(shapes(released, name + ".filler")) for name in FILLED}
results = {}
for number, name in enumerate(FILLED):
    tiles.input("eco_wires%d" % number, recursive(eco, name + ".drawing"))
    tiles.input("eco_pins%d" % number, recursive(eco, name + ".pin"))
    tiles.input("old_wires%d" % number, recursive(released, name + ".drawing"))
    for kind in ("eco_metal", "old_metal", "shorts", "close"):
        results[name, kind] = Parts()
        tiles.output("%s%d" % (kind, number), results[name, kind])
    tiles.queue("_output(eco_metal%d, (eco_wires%d & _tile).area)" % (number, number))
    tiles.queue("_output(old_metal%d, (old_wires%d & _tile).area)" % (number, number))
    if name in kept:
        tiles.input("fill%d" % number, old_fill[name])
        space = round(RULE_SPACE[name] / dbu)
        tiles.queue("var wires = eco_wires%d + eco_pins%d; "
                    "_output(shorts%d, fill%d.interacting(wires), false); "
                    "_output(close%d, fill%d.separation_check(wires, %d), false)"
                    % (number, number, number, number, number, number, space))
tiles.execute("kept fill")

hazards = []
for name in kept:
    shorts = {polygon.bbox() for part in results[name, "shorts"].parts for polygon in part.each()}
    close = {pair.bbox() for part in results[name, "close"].parts for pair in part.each()}
    if shorts or close:
        first = min(shorts or close, key=lambda box: (box.bottom, box.left)).to_dtype(dbu)
        hazards.append("%s: %d released fill shapes touch the ECO's wires and %d edges come closer than %.2f um "
                       "to them, the first at %s um" % (name, len(shorts), len(close), RULE_SPACE[name], first))
for hazard in hazards:
    print("eco fill: " + hazard, file=sys.stderr)
if hazards:
    fail("%s must be refilled, the released fill there is too close to the ECO's wires"
         % " ".join(hazard.split(":")[0] for hazard in hazards))
print("eco fill: the released fill of %s keeps its spacing to the ECO's wires in %.0f s"
      % (" ".join(kept), time.time() - started))

# =============================================================================
# Clock keep-outs
# =============================================================================

# A kept layer's released fill stays clear of the clock tree only if no
# clock wire of the ECO lies within two layers of it where no clock wire of
# 1.1 lay. Where a clock wire was taken away, the kept fill only leaves its
# old keep-out open.
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def clock_wires(path):
    wires = {metal: pya.Region() for metal in ROUTING}
    scale = None
    half = round(CLOCK_WIDTH / 2 / dbu)
    with open(path) as source:
        in_nets = False
        net_lines = []
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / int(line.split()[3]) / dbu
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
            if not line.rstrip().endswith(";") or "USE CLOCK" not in " ".join(net_lines):
                continue
            for wire in net_lines:
                match = SEGMENT.search(wire)
                if not match or match.group(1) not in ROUTING:
                    continue
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                x1, y1, x2, y2 = (round(value * scale) for value in (x1, y1, x2, y2))
                wires[match.group(1)].insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half,
                                                     max(x1, x2) + half, max(y1, y2) + half))
    if scale is None or all(region.is_empty() for region in wires.values()):
        fail("no routed clock wires in " + path)
    return {metal: region.merged() for metal, region in wires.items()}


eco_clock = clock_wires(eco_def)
released_clock = clock_wires(released_def)
new_clock = {metal: eco_clock[metal] - released_clock[metal] for metal in ROUTING}
for metal in ROUTING:
    if not new_clock[metal].is_empty():
        print("eco fill: new clock wires on %-9s %8.1f um2" % (metal, new_clock[metal].area() * dbu * dbu))
reached = []
for name in kept:
    if name not in ROUTING:
        continue
    level = ROUTING.index(name)
    near = [metal for metal in ROUTING if abs(ROUTING.index(metal) - level) <= CLOCK_REACH
            and not new_clock[metal].is_empty()]
    if near:
        reached.append("%s (new clock wires on %s)" % (name, " ".join(near)))
if reached:
    fail("the keep-outs of new clock wires reach %s, which must be refilled" % ", ".join(reached))
print("eco fill: no new clock wire lies within %d layers of a kept layer" % CLOCK_REACH)

# =============================================================================
# Refill
# =============================================================================

# The released fill script fills every layer of the ECO's layout, and its
# fill is taken on the refilled layers. On a kept layer it can differ from
# the released fill only where a wire was taken away, which leaves the
# released fill valid.
os.makedirs(work, exist_ok=True)
refilled_gds = os.path.join(work, "refill.gds")
fill_log = os.path.join(work, "fill.log")
if os.path.exists(refilled_gds):
    os.remove(refilled_gds)
refill_started = time.time()
environment = dict(os.environ, GDS_FILE=eco_gds, DEF_FILE=eco_def, FILLED_GDS_FILE=refilled_gds,
                   LAYER_PROPERTIES=layer_properties)
with open(fill_log, "w") as log:
    status = subprocess.call(["klayout", "-zz", "-r", fill_script], env=environment, stdout=log, stderr=log)
if status:
    with open(fill_log) as log:
        sys.stderr.write("".join(log.readlines()[-10:]))
    fail("%s failed on %s, see %s" % (fill_script, eco_gds, fill_log))
print("eco fill: %s filled the ECO's layout in %.0f s, log %s" % (fill_script, time.time() - refill_started, fill_log))
fresh = read(refilled_gds)
if fresh.top_cell().name != top.name:
    fail("%s has top cell %s, not %s" % (refilled_gds, fresh.top_cell().name, top.name))

# =============================================================================
# Filled GDS
# =============================================================================


def area_sum(name, kind):
    return sum(results[name, kind].parts)


moved = []
frame_area = frame.area()
for name in FILLED:
    old_shapes = shapes(released, name + ".filler")
    new_shapes = shapes(fresh, name + ".filler")
    new_fill = pya.Region(new_shapes)
    difference = old_fill[name] ^ new_fill
    if name in kept:
        source, fill_area, action = old_shapes, old_fill[name].area(), "kept"
    else:
        source, fill_area, action = new_shapes, new_fill.area(), "refilled"
    top.shapes(eco.layer(*kit_layers[name + ".filler"])).insert(source)
    print("eco fill: %-9s %-8s %7d shapes, %7d in 1.1 and %7d by fill.py now, xor %9.1f um2, "
          "density %5.1f%%, 1.1 %5.1f%%"
          % (name, action, source.size(), old_shapes.size(), new_shapes.size(), difference.area() * dbu * dbu,
             100.0 * (area_sum(name, "eco_metal") + fill_area) / frame_area,
             100.0 * (area_sum(name, "old_metal") + old_fill[name].area()) / frame_area))
    if name in kept and not difference.is_empty():
        moved.append(name)
if moved:
    print("eco fill: fill.py would fill %s otherwise, since wires were taken away near it; the released fill "
          "is kept there" % " ".join(moved))

os.makedirs(os.path.dirname(os.path.abspath(filled_gds)), exist_ok=True)
eco.write(filled_gds)
print("eco fill: wrote %s in %.0f s" % (filled_gds, time.time() - started))
