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

# Trial keep-outs for timing
# The delivered fill keeps the rules' spacing. A trial can keep fill on
# Metal2 to Metal5 farther from every wire of its own layer (FILL_KEEP_UM),
# Metal1 fill farther from the cells' Metal1 (FILL_METAL1_KEEP_UM), and
# every metal fill farther from the clock nets, which it reads from the
# routed DEF: FILL_CLOCK_SAME_UM from a clock wire on its own layer and
# FILL_CLOCK_NEXT_UM from one on the layer above or below.
WIRE_KEEP      = float(os.environ.get("FILL_KEEP_UM", METAL_TO_METAL))
METAL1_KEEP    = float(os.environ.get("FILL_METAL1_KEEP_UM", METAL_TO_METAL))
CLOCK_SAME     = os.environ.get("FILL_CLOCK_SAME_UM")
CLOCK_NEXT     = os.environ.get("FILL_CLOCK_NEXT_UM")
CLOCK_WIDTH    = 0.4     # clock wires as drawn boxes, at about their widest
CLOCK_KEEP     = CLOCK_SAME is not None and CLOCK_NEXT is not None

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
    if CLOCK_KEEP:
        level = ROUTING.index(metal)
        for other in ROUTING[max(level - 1, 0):level + 2]:
            keep["clock." + other] = float(CLOCK_SAME if other == metal else CLOCK_NEXT)
    return keep


# Filled layers, TopMetal2 left to the chip
FILLS = [("Activ", ACTIV_SHAPES, ACTIV_SPACE, ACTIV_KEEP)]
FILLS += [("Metal1", METAL_SHAPES, METAL_SPACE, metal_keep("Metal1", METAL1_KEEP, METAL_TO_TRANS))]
FILLS += [(metal, METAL_SHAPES, METAL_SPACE, metal_keep(metal, WIRE_KEEP, METAL_TO_TRANS))
          for metal in ("Metal2", "Metal3", "Metal4", "Metal5")]
FILLS += [("TopMetal1", TOP_SHAPES, TOP_SPACE, metal_keep("TopMetal1", TOP_TO_METAL, TOP_TO_TRANS))]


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
wanted |= {name + ".filler" for name, _, _, _ in FILLS}
wanted |= {kept for _, _, _, keep in FILLS for kept in keep if not kept.startswith("clock.")}
if wanted - set(kit_layers):
    fail("the layer map has no " + " ".join(sorted(wanted - set(kit_layers))))


def layer(name):
    return layout.layer(*kit_layers[name])


# Block outline
outline = pya.Region(top.shapes(layer("prBoundary.boundary")))
if outline.is_empty():
    fail("the top cell %s has no outline on prBoundary.boundary" % top.name)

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

# Clock wires from the routed DEF
# The GDS carries no net names, so the wires of the nets that the DEF marks
# USE CLOCK are drawn again as boxes, one region a layer.
clock_wires = {metal: pya.Region() for metal in ROUTING}
if CLOCK_KEEP:
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    half = to_dbu(CLOCK_WIDTH / 2)
    clock_nets = 0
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
            if not line.rstrip().endswith(";") or not any("USE CLOCK" in text for text in net_lines):
                continue
            clock_nets += 1
            for text in net_lines:
                match = segment.search(text)
                if not match or match.group(1) not in clock_wires:
                    continue
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                x1, y1, x2, y2 = (round(value * def_scale) for value in (x1, y1, x2, y2))
                box = pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                clock_wires[match.group(1)].insert(box)
    if not clock_nets or clock_wires["Metal2"].is_empty():
        fail("no routed clock net in " + os.environ["DEF_FILE"])
    print("fill: %d clock nets kept clear" % clock_nets)

# Free ground per tile
tiles = pya.TilingProcessor()
tiles.dbu = dbu
tiles.frame = outline.bbox().to_dtype(dbu)
tiles.tile_size(TILE_UM, TILE_UM)
border = 2 * max(value for _, _, _, keep in FILLS for value in keep.values())
tiles.tile_border(border, border)
tiles.threads = int(os.environ.get("NUM_CORES", "1"))
tiles.input("outline", outline)
tiles.input("macros", macros)
tiles.input("cells", cell_outlines)

# Fill keeps out of the macros as a whole, so their insides are not read.
inputs = {}
for name in sorted({kept for _, _, _, keep in FILLS for kept in keep}):
    inputs[name] = "layer%d" % len(inputs)
    if name.startswith("clock."):
        tiles.input(inputs[name], clock_wires[name[len("clock."):]])
        continue
    shapes = top.begin_shapes_rec(layer(name))
    shapes.unselect_cells(list(macro_cells))
    tiles.input(inputs[name], shapes)


class Ground(pya.TileOutputReceiver):
    def __init__(self):
        self.parts = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.parts.append(obj.dup())


# The fill of a tile stays half a space inside it, so that the shapes of
# neighbouring tiles keep their space. Activ fill stays off the placed cells,
# since sign-off allows no device layer over a cell.
grounds = {}
for name, shapes, space, keep in FILLS:
    halo = to_dbu(max(keep.values()))
    kept = ["%s.sized(%d, %d, 5)" % (inputs[other], to_dbu(value), to_dbu(value)) if value else inputs[other]
            for other, value in keep.items()]
    kept.append("macros.sized(%d, %d, 5)" % (halo, halo))
    if name == "Activ":
        kept.append("cells")
    grounds[name] = Ground()
    tiles.output(name, grounds[name])
    tiles.queue("_output(%s, (outline.sized(%d) & _tile.sized(%d)) - (%s))"
                % (name, -to_dbu(space), -to_dbu(space / 2), " + ".join(kept)))
tiles.execute("free ground")
print("fill: free ground in %.0f s" % (time.time() - started))

# Fill passes
scratch = pya.Layout()
scratch.dbu = dbu
scratch_layer = scratch.layer(1, 0)
grid = to_dbu(GRID_UM)
for name, shapes, space, keep in FILLS:
    passes = []
    for width, height, apart in shapes:
        box = pya.Box(0, 0, to_dbu(width), to_dbu(height))
        cell = scratch.create_cell("%s_%dx%d" % (name, box.width(), box.height()))
        cell.shapes(scratch_layer).insert(box)
        row = pya.Vector(box.width() + to_dbu(apart), 0)
        column = pya.Vector(0, box.height() + to_dbu(apart))
        passes.append((cell.cell_index(), box, row, column))
    margin = pya.Vector(to_dbu(space), to_dbu(space))

    filled, dropped = pya.Region(), 0
    for ground in grounds[name].parts:
        holder = scratch.create_cell(name + "_tile")
        for index, box, row, column in passes:
            left = pya.Region()
            holder.fill_region(ground, index, box, row, column, None, left, margin, left)
            ground = left
        tile_fill = pya.Region()
        tile_fill.insert(holder.begin_shapes_rec(scratch_layer))
        scratch.delete_cell(holder.cell_index())

        # Each pass picks a pattern origin per polygon of the ground left, and
        # two such polygons may meet at a corner. Shapes that come too close
        # there are dropped, and so is any shape that an origin put off grid.
        bad = tile_fill.interacting(tile_fill.space_check(to_dbu(space)).polygons())
        bad += tile_fill.interacting(tile_fill.grid_check(grid, grid).polygons(1))
        dropped += bad.count()
        filled += tile_fill - bad

    top.shapes(layer(name + ".filler")).insert(filled)
    print("fill: %-9s %7d shapes over %5.1f%% of the block, %d dropped"
          % (name, filled.count(), 100.0 * filled.area() / outline.area(), dropped))

# Filled GDS
layout.write(os.environ["FILLED_GDS_FILE"])
print("fill: wrote %s in %.0f s" % (os.environ["FILLED_GDS_FILE"], time.time() - started))
