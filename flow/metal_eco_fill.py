# -----------------------------------------------------------------------------
# metal_eco_fill.py  Refill of the layers that a metal change alters
# -----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import time

import pya

# Layers that fill.py fills. Activ lies below Metal1 and keeps the base fill
# in every metal change.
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
    print("metal eco fill: " + message, file=sys.stderr)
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
changed_gds = input_file("GDS_FILE")
changed_def = input_file("DEF_FILE")
base_gds = input_file("BASE_GDS_FILE")
base_def = input_file("BASE_DEF_FILE")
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
        fail("Activ lies below Metal1, its base fill is kept in every metal change")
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


changed = read(changed_gds)
base = read(base_gds)
top = changed.top_cell()
dbu = changed.dbu
if base.top_cell().name != top.name or base.dbu != dbu:
    fail("%s has top cell %s at %g um, %s has %s at %g um"
         % (changed_gds, top.name, dbu, base_gds, base.top_cell().name, base.dbu))
for name in FILLED:
    if not shapes(changed, name + ".filler").is_empty():
        fail("%s is filled already, it has shapes on %s.filler" % (changed_gds, name))
outline = pya.Region(shapes(changed, "prBoundary.boundary"))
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
# Kept fill against the changed wires
# =============================================================================

# The base fill of a kept layer must not touch or come closer than the
# rules' spacing to the changed layout's wires and pins on that layer. The
# metal of both layouts is measured in the same pass for the density.
tiles = pya.TilingProcessor()
tiles.dbu = dbu
tiles.frame = frame.to_dtype(dbu)
tiles.tile_size(TILE_UM, TILE_UM)
tiles.tile_border(2 * max(RULE_SPACE.values()), 2 * max(RULE_SPACE.values()))
tiles.threads = int(os.environ.get("NUM_CORES", "1"))
old_fill = {name: pya.Region(shapes(base, name + ".filler")) for name in FILLED}
results = {}
for number, name in enumerate(FILLED):
    tiles.input("new_wires%d" % number, recursive(changed, name + ".drawing"))
    tiles.input("new_pins%d" % number, recursive(changed, name + ".pin"))
    tiles.input("old_wires%d" % number, recursive(base, name + ".drawing"))
    for kind in ("new_metal", "old_metal", "shorts", "close"):
        results[name, kind] = Parts()
        tiles.output("%s%d" % (kind, number), results[name, kind])
    tiles.queue("_output(new_metal%d, (new_wires%d & _tile).area)" % (number, number))
    tiles.queue("_output(old_metal%d, (old_wires%d & _tile).area)" % (number, number))
    if name in kept:
        tiles.input("fill%d" % number, old_fill[name])
        space = round(RULE_SPACE[name] / dbu)
        tiles.queue("var wires = new_wires%d + new_pins%d; "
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
        hazards.append("%s: %d base fill shapes touch the changed wires and %d edges come closer than %.2f um "
                       "to them, the first at %s um" % (name, len(shorts), len(close), RULE_SPACE[name], first))
for hazard in hazards:
    print("metal eco fill: " + hazard, file=sys.stderr)
if hazards:
    fail("%s must be refilled, the base fill there is too close to the changed wires"
         % " ".join(hazard.split(":")[0] for hazard in hazards))
print("metal eco fill: the base fill of %s keeps its spacing to the changed wires in %.0f s"
      % (" ".join(kept), time.time() - started))

# =============================================================================
# Clock keep-outs
# =============================================================================

# A kept layer's base fill stays clear of the clock tree only if no new
# clock wire lies within two layers of it where the base had none. Where a
# clock wire was taken away, the kept fill only leaves its old keep-out
# open.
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


changed_clock = clock_wires(changed_def)
base_clock = clock_wires(base_def)
new_clock = {metal: changed_clock[metal] - base_clock[metal] for metal in ROUTING}
for metal in ROUTING:
    if not new_clock[metal].is_empty():
        print("metal eco fill: new clock wires on %-9s %8.1f um2" % (metal, new_clock[metal].area() * dbu * dbu))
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
print("metal eco fill: no new clock wire lies within %d layers of a kept layer" % CLOCK_REACH)

# =============================================================================
# Refill
# =============================================================================

# The flow's fill script fills every layer of the changed layout, and its
# fill is taken on the refilled layers. On a kept layer it can differ from
# the base fill only where a wire was taken away, which leaves the base
# fill valid.
os.makedirs(work, exist_ok=True)
refilled_gds = os.path.join(work, "refill.gds")
fill_log = os.path.join(work, "fill.log")
if os.path.exists(refilled_gds):
    os.remove(refilled_gds)
refill_started = time.time()
environment = dict(os.environ, GDS_FILE=changed_gds, DEF_FILE=changed_def, FILLED_GDS_FILE=refilled_gds,
                   LAYER_PROPERTIES=layer_properties)
with open(fill_log, "w") as log:
    status = subprocess.call(["klayout", "-zz", "-r", fill_script], env=environment, stdout=log, stderr=log)
if status:
    with open(fill_log) as log:
        sys.stderr.write("".join(log.readlines()[-10:]))
    fail("%s failed on %s, see %s" % (fill_script, changed_gds, fill_log))
print("metal eco fill: %s filled the changed layout in %.0f s, log %s" % (fill_script, time.time() - refill_started, fill_log))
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
    old_shapes = shapes(base, name + ".filler")
    new_shapes = shapes(fresh, name + ".filler")
    new_fill = pya.Region(new_shapes)
    difference = old_fill[name] ^ new_fill
    if name in kept:
        source, fill_area, action = old_shapes, old_fill[name].area(), "kept"
    else:
        source, fill_area, action = new_shapes, new_fill.area(), "refilled"
    top.shapes(changed.layer(*kit_layers[name + ".filler"])).insert(source)
    print("metal eco fill: %-9s %-8s %7d shapes, %7d in the base and %7d by fill.py now, xor %9.1f um2, "
          "density %5.1f%%, base %5.1f%%"
          % (name, action, source.size(), old_shapes.size(), new_shapes.size(), difference.area() * dbu * dbu,
             100.0 * (area_sum(name, "new_metal") + fill_area) / frame_area,
             100.0 * (area_sum(name, "old_metal") + old_fill[name].area()) / frame_area))
    if name in kept and not difference.is_empty():
        moved.append(name)
if moved:
    print("metal eco fill: fill.py would fill %s otherwise, since wires were taken away near it. The base "
          "fill is kept there." % " ".join(moved))

os.makedirs(os.path.dirname(os.path.abspath(filled_gds)), exist_ok=True)
changed.write(filled_gds)
print("metal eco fill: wrote %s in %.0f s" % (filled_gds, time.time() - started))
