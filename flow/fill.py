# -----------------------------------------------------------------------------
# fill.py  Activ, metal and TopMetal1 fill of the final GDS
# -----------------------------------------------------------------------------

import os
import re
import sys
import time

import pya

# Fill spacing (um)
ACTIV_SPACE    = 0.42    # AFil.b
METAL_SPACE    = 0.42    # MFil.b
TOP_SPACE      = 3.0     # TM1Fil.b

# Fill shapes: width, height and array space (um). Each pass fills what
# the larger shapes before it left, at the fill spacing from them.
ACTIV_SHAPES   = [(5.0,  5.0,  ACTIV_SPACE),    # AFil.a
                  (2.0,  2.0,  ACTIV_SPACE),
                  (1.0,  1.0,  ACTIV_SPACE)]    # AFil.a1
METAL_SHAPES   = [(5.0,  5.0,  1.2),            # MFil.a2; MFil_space keeps open ground at 65%, under MFil.k
                  (5.0,  2.0,  METAL_SPACE),    # MFil_size_x, MFil_size_y
                  (2.0,  2.0,  METAL_SPACE),
                  (1.0,  1.0,  METAL_SPACE)]    # MFil.a1
TOP_SHAPES     = [(10.0, 10.0, TOP_SPACE),      # TM1Fil.a1
                  (5.0,  10.0, TOP_SPACE),      # TM1Fil_size_x, TM1Fil_size_y
                  (10.0, 5.0,  TOP_SPACE),
                  (5.0,  5.0,  TOP_SPACE)]      # TM1Fil.a

# Keep-outs by kit layer name (um)
ACTIV_KEEP     = {"Activ.drawing":   0.42,      # AFil.c1
                  "Activ.mask":      0.42,      # AFil.c1
                  "Activ.nofill":    0.0,
                  "Cont.drawing":    1.1,       # AFil.c
                  "GatPoly.drawing": 1.1,       # AFil.c
                  "NWell.drawing":   1.0,       # AFil.d
                  "nBuLay.drawing":  1.0,       # AFil.d
                  "TRANS.drawing":   1.0,       # AFil.e
                  "PWell.block":     1.5}       # AFil.i
METAL_TO_METAL = 0.42    # MFil.c
METAL_TO_TRANS = 1.0     # MFil.d
TOP_TO_METAL   = 3.0     # TM1Fil.c
TOP_TO_TRANS   = 4.9     # TM1Fil.d

# Timing keep-outs (um)
# Fill lies FAR_KEEP from the wires of Metal2 to Metal5, and comes to the
# rules' spacing only in the density windows and tiles that would otherwise
# fall short. Clock wires, read from the routed DEF, keep fill away on their
# own layer, the layers next to it and the layers two levels off. Trunk nets,
# which drive only the tree, get the wider keep-outs, since the insertion
# delay is mostly theirs. A trial can set each list in the environment.
def distances(name, default):
    return [float(value) for value in os.environ.get(name, default).split()]


FAR_KEEP       = distances("FILL_FAR_UM", "1.0")[0]
TRUNK_KEEP     = distances("FILL_TRUNK_UM", "4.0 3.0 2.0")
LEAF_KEEP      = distances("FILL_LEAF_UM", "2.0 1.0 0.5")
CLOCK_WIDTH    = 0.4     # clock wires as drawn boxes, at about their widest
CLOCK_PINS     = {"CLK", "A_CLK", "B_CLK"}

# Density aims, a margin above the kit's minimum of any 800 um window, stepped
# by 400 um (MFil.h), and its minimum global density (Mn.j). Activ, Metal1 and
# TopMetal1 are filled in one way only, so they have no aim.
GLOBAL_AIM     = {"Activ": 0.0, "Metal1": 0.0, "Metal2": 0.37, "Metal3": 0.37, "Metal4": 0.37,
                  "Metal5": 0.37, "TopMetal1": 0.0}
WINDOW_AIM     = 0.28
WINDOW_UM      = 800.0
WINDOW_STEP_UM = 400.0

# Grid and tiles (um)
GRID_UM        = 0.005   # offgrid: the 5 nm drawing grid
TILE_UM        = 200.0


ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def metal_keep(metal, space, trans):
    keep = {metal + ".drawing":    space,
            metal + ".pin":        space,
            metal + ".nofill":     0.0,
            metal + ".slit":       0.0,
            "TRANS.drawing":       trans,
            "NoMetFiller.drawing": 0.0}
    level = ROUTING.index(metal)
    for kind, kept in (("trunk", TRUNK_KEEP), ("leaf", LEAF_KEEP)):
        for step, distance in enumerate(kept):
            for other in {level - step, level + step}:
                if distance and 0 <= other < len(ROUTING):
                    keep["%s.%s" % (kind, ROUTING[other])] = distance
    return keep


# Filled layers, TopMetal2 left to the chip
# Each entry gives the keep-outs far from the wires and at the rules' spacing.
FILLS = [("Activ", ACTIV_SHAPES, ACTIV_SPACE, ACTIV_KEEP, ACTIV_KEEP)]
FILLS += [("Metal1", METAL_SHAPES, METAL_SPACE,
           metal_keep("Metal1", METAL_TO_METAL, METAL_TO_TRANS),
           metal_keep("Metal1", METAL_TO_METAL, METAL_TO_TRANS))]
FILLS += [(metal, METAL_SHAPES, METAL_SPACE,
           metal_keep(metal, FAR_KEEP, METAL_TO_TRANS),
           metal_keep(metal, METAL_TO_METAL, METAL_TO_TRANS))
          for metal in ("Metal2", "Metal3", "Metal4", "Metal5")]
FILLS += [("TopMetal1", TOP_SHAPES, TOP_SPACE,
           metal_keep("TopMetal1", TOP_TO_METAL, TOP_TO_TRANS),
           metal_keep("TopMetal1", TOP_TO_METAL, TOP_TO_TRANS))]
CLOCK_KINDS = ("trunk", "leaf")


def fail(message):
    print("fill: " + message, file=sys.stderr)
    sys.exit(1)


started = time.time()
layout = pya.Layout()
layout.read(os.environ["GDS_FILE"])
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return round(value / dbu)


# Kit layers by name
view = pya.LayoutView()
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
kit_layers = {node.name: (node.source_layer, node.source_datatype) for node in view.each_layer()}
wanted = {"prBoundary.boundary", "SRAM.drawing"}
wanted |= {name + ".filler" for name, _, _, _, _ in FILLS}
wanted |= {name + ".drawing" for name, _, _, _, _ in FILLS}
wanted |= {kept for fill in FILLS for keep in fill[3:] for kept in keep if not kept.startswith(CLOCK_KINDS)}
if wanted - set(kit_layers):
    fail("the layer map has no " + " ".join(sorted(wanted - set(kit_layers))))


def layer(name):
    return layout.layer(*kit_layers[name])


# Block outline
outline = pya.Region(top.shapes(layer("prBoundary.boundary")))
if outline.is_empty():
    fail("the top cell %s has no outline on prBoundary.boundary" % top.name)
frame = outline.bbox()

# Macros
memory = layer("SRAM.drawing")
macro_cells = {instance.cell_index for instance in top.each_inst() if not instance.cell.bbox_per_layer(memory).empty()}
if not macro_cells:
    fail("no macro with an SRAM marker is placed in " + top.name)
macros = pya.Region([instance.bbox() for instance in top.each_inst() if instance.cell_index in macro_cells])

# Placed cells
placed = top.begin_shapes_rec(layer("prBoundary.boundary"))
placed.min_depth = 1
placed.max_depth = 1
cell_outlines = pya.Region(placed)

# =============================================================================
# Clock wires
# =============================================================================

# The GDS carries no net names, so the wires of the nets that the DEF marks
# USE CLOCK are drawn again as boxes, one region a layer. A net that reaches
# a register's or a macro's clock pin is a leaf net, any other a trunk net.
clock_wires = {kind: {metal: pya.Region() for metal in ROUTING} for kind in CLOCK_KINDS}
segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
connection = re.compile(r"\(\s*\S+\s+(\S+)\s*\)")
half = to_dbu(CLOCK_WIDTH / 2)
clock_nets = {kind: 0 for kind in CLOCK_KINDS}
def_scale = None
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
        text = " ".join(net_lines)
        if "USE CLOCK" not in text:
            continue
        pins = set(connection.findall(text.split("+")[0]))
        kind = "leaf" if pins & CLOCK_PINS else "trunk"
        clock_nets[kind] += 1
        for wire in net_lines:
            match = segment.search(wire)
            if not match or match.group(1) not in ROUTING:
                continue
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            x1, y1, x2, y2 = (round(value * def_scale) for value in (x1, y1, x2, y2))
            box = pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            clock_wires[kind][match.group(1)].insert(box)
if not clock_nets["trunk"] or not clock_nets["leaf"] or clock_wires["leaf"]["Metal2"].is_empty():
    fail("no routed clock trunk and leaf nets in " + os.environ["DEF_FILE"])
print("fill: %d trunk and %d leaf clock nets kept clear" % (clock_nets["trunk"], clock_nets["leaf"]))

# =============================================================================
# Free ground per tile
# =============================================================================

tiles = pya.TilingProcessor()
tiles.dbu = dbu
tiles.frame = frame.to_dtype(dbu)
tiles.tile_size(TILE_UM, TILE_UM)
border = 2 * max(value for fill in FILLS for keep in fill[3:] for value in keep.values())
tiles.tile_border(border, border)
tiles.threads = int(os.environ.get("NUM_CORES", "1"))
tiles.input("outline", outline)
tiles.input("macros", macros)
tiles.input("cells", cell_outlines)

# Fill keeps out of the macros as a whole, so their insides are not read.
inputs = {}
for name in sorted({kept for fill in FILLS for keep in fill[3:] for kept in keep}):
    inputs[name] = "layer%d" % len(inputs)
    if name.startswith(CLOCK_KINDS):
        kind, metal = name.split(".")
        tiles.input(inputs[name], clock_wires[kind][metal])
        continue
    shapes = top.begin_shapes_rec(layer(name))
    shapes.unselect_cells(list(macro_cells))
    tiles.input(inputs[name], shapes)

# The density rules count the macros' own metal.
for name, _, _, _, _ in FILLS:
    inputs["metal." + name] = "metal%d" % len(inputs)
    tiles.input(inputs["metal." + name], top.begin_shapes_rec(layer(name + ".drawing")))


class Parts(pya.TileOutputReceiver):
    def __init__(self):
        self.parts = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.parts.append((tile, obj.dup()))


def ground_expression(name, space, keep):
    halo = to_dbu(max(keep.values()))
    kept = ["%s.sized(%d, %d, 5)" % (inputs[other], to_dbu(value), to_dbu(value)) if value else inputs[other]
            for other, value in keep.items()]
    kept.append("macros.sized(%d, %d, 5)" % (halo, halo))
    if name == "Activ":
        kept.append("cells")
    return "(outline.sized(%d) & _tile.sized(%d)) - (%s)" % (-to_dbu(space), -to_dbu(space / 2), " + ".join(kept))


# The fill of a tile stays half a space inside it, so that the shapes of
# neighbouring tiles keep their space. Activ fill stays off the placed cells,
# since sign-off allows no device layer over a cell.
far_grounds, near_grounds, metals = {}, {}, {}
for name, shapes, space, far_keep, near_keep in FILLS:
    far_grounds[name] = Parts()
    tiles.output("far_" + name, far_grounds[name])
    tiles.queue("_output(far_%s, %s)" % (name, ground_expression(name, space, far_keep)))
    if near_keep != far_keep:
        near_grounds[name] = Parts()
        tiles.output("near_" + name, near_grounds[name])
        tiles.queue("_output(near_%s, %s)" % (name, ground_expression(name, space, near_keep)))
    metals[name] = Parts()
    tiles.output("metal_" + name, metals[name])
    tiles.queue("_output(metal_%s, %s & _tile)" % (name, inputs["metal." + name]))
tiles.execute("free ground")
print("fill: free ground in %.0f s" % (time.time() - started))

# =============================================================================
# Fill passes
# =============================================================================

scratch = pya.Layout()
scratch.dbu = dbu
scratch_layer = scratch.layer(1, 0)
grid = to_dbu(GRID_UM)


patterns = {}


def fill_ground(name, shapes, space, ground):
    if name not in patterns:
        patterns[name] = []
        for width, height, apart in shapes:
            box = pya.Box(0, 0, to_dbu(width), to_dbu(height))
            cell = scratch.create_cell("%s_%dx%d" % (name, box.width(), box.height()))
            cell.shapes(scratch_layer).insert(box)
            row = pya.Vector(box.width() + to_dbu(apart), 0)
            column = pya.Vector(0, box.height() + to_dbu(apart))
            patterns[name].append((cell.cell_index(), box, row, column))
    passes = patterns[name]
    margin = pya.Vector(to_dbu(space), to_dbu(space))

    holder = scratch.create_cell(name + "_tile")
    for index, box, row, column in passes:
        left = pya.Region()
        holder.fill_region(ground, index, box, row, column, None, left, margin, left)
        ground = left
    filled = pya.Region()
    filled.insert(holder.begin_shapes_rec(scratch_layer))
    scratch.delete_cell(holder.cell_index())

    # Each pass picks a pattern origin per polygon of the ground left, and
    # two such polygons may meet at a corner. Shapes that come too close
    # there are dropped, and so is any shape that an origin put off grid.
    bad = filled.interacting(filled.space_check(to_dbu(space)).polygons())
    bad += filled.interacting(filled.grid_check(grid, grid).polygons(1))
    return filled - bad, bad.count()


def window_starts(low, high):
    size, step = to_dbu(WINDOW_UM), to_dbu(WINDOW_STEP_UM)
    starts = [low + index * step for index in range(max(1 + (high - low - size) // step, 1))]
    if high > starts[-1] + size:
        starts.append(high - size)
    return starts


# Density windows as the kit's deck places them, with the last row and
# column flush with the outline
size = to_dbu(WINDOW_UM)
windows = [pya.Box(x, y, x + size, y + size)
           for x in window_starts(frame.left, frame.right) for y in window_starts(frame.bottom, frame.top)]

# A tile is filled far from the wires, or at the rules' spacing where the
# density needs it. Tiles are switched one at a time, the one that gains the
# most first, until every window and then the whole layer reach their aims.
for name, shapes, space, far_keep, near_keep in FILLS:
    metal = pya.Region()
    for _, part in metals[name].parts:
        metal += part
    metal.merge()

    fills, dropped = {}, 0
    for kind, grounds in (("far", far_grounds), ("near", near_grounds)):
        for tile, ground in grounds.get(name, Parts()).parts:
            tile_fill, tile_dropped = fill_ground(name, shapes, space, ground)
            key = (tile.left, tile.bottom)
            fills.setdefault(key, {"tile": tile})[kind] = tile_fill
            fills[key][kind + "_dropped"] = tile_dropped
    for tile in fills.values():
        tile["kind"] = "far"
        tile["area"] = {window: {kind: tile[kind].area(window) for kind in ("far", "near") if kind in tile}
                        for window in windows if window.overlaps(tile["tile"])}

    def fill_area(box=None):
        return sum(tile[tile["kind"]].area(box) if box else tile[tile["kind"]].area() for tile in fills.values())

    def density(window):
        return (metal.area(window) + sum(tile["area"][window][tile["kind"]] for tile in fills.values()
                                         if window in tile["area"])) / window.area()

    def gain(tile):
        if "near" not in tile or tile["kind"] == "near":
            return 0
        return tile["near"].area() - tile["far"].area()

    low_windows = [window for window in windows if density(window) < WINDOW_AIM]
    for window in windows:
        while density(window) < WINDOW_AIM:
            inside = [tile for tile in fills.values() if window in tile["area"] and gain(tile) > 0]
            if not inside:
                break
            max(inside, key=gain)["kind"] = "near"
    while (metal.area() + fill_area()) < GLOBAL_AIM[name] * frame.area():
        rest = [tile for tile in fills.values() if gain(tile) > 0]
        if not rest:
            break
        max(rest, key=gain)["kind"] = "near"

    filled = pya.Region()
    for tile in fills.values():
        filled += tile[tile["kind"]]
        dropped += tile[tile["kind"] + "_dropped"]
    top.shapes(layer(name + ".filler")).insert(filled)
    near_tiles = sum(tile["kind"] == "near" for tile in fills.values())
    print("fill: %-9s %7d shapes over %5.1f%% of the block, %d of %d tiles near the wires, density %5.1f%%, "
          "lowest window %5.1f%%, %d windows under %.0f%% with far fill alone, %d dropped"
          % (name, filled.count(), 100.0 * filled.area() / frame.area(), near_tiles, len(fills),
             100.0 * (metal.area() + filled.area()) / frame.area(), 100.0 * min(density(window) for window in windows),
             len(low_windows), 100 * WINDOW_AIM, dropped))

# Filled GDS
layout.write(os.environ["FILLED_GDS_FILE"])
print("fill: wrote %s in %.0f s" % (os.environ["FILLED_GDS_FILE"], time.time() - started))
