#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_gds_layers.py  Layer by layer comparison of two GDS files
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers from the bottom up, which a metal-only change may alter.
# Every other layer, and any layer that the kit does not name, must stay as
# it is.
METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


class Unusable(Exception):
    pass


def kit_names(path):
    if not os.path.isfile(path):
        raise Unusable("no layer properties file " + path)
    view = lay.LayoutView()
    view.load_layer_props(path)
    names = {(node.source_layer, node.source_datatype): node.name for node in view.each_layer()}
    if not names:
        raise Unusable("no named layers in " + path)
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unusable("can't read %s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unusable("%s has %d top cells, not one" % (path, len(tops)))
    return layout, tops[0]


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def instance_key(instance):
    key = (instance.cell.name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def instances(cell):
    found = {}
    for instance in cell.each_inst():
        found.setdefault(instance_key(instance), []).append(instance)
    return found


class Side:
    def __init__(self, path):
        self.path = path
        self.layout, self.top = read(path)
        self.layers = layer_indexes(self.layout)
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.reach = {}

    def shapes(self, cell, key):
        index = self.layers.get(key)
        return cell.shapes(index) if index is not None else None

    def region(self, cell, key):
        shapes = self.shapes(cell, key)
        return db.Region(shapes) if shapes is not None else db.Region()

    def texts(self, cell, key):
        shapes = self.shapes(cell, key)
        if shapes is None:
            return []
        return sorted((text.string, str(text.trans)) for text in db.Texts(shapes).each())

    def count(self, cell, key):
        shapes = self.shapes(cell, key)
        return shapes.size() if shapes is not None else 0

    def layers_under(self, cell):
        if cell.cell_index() not in self.reach:
            self.reach[cell.cell_index()] = {key for key, index in self.layers.items()
                                             if not cell.bbox_per_layer(index).empty()}
        return self.reach[cell.cell_index()]

    def flat(self, placed, key):
        region = db.Region()
        index = self.layers.get(key)
        if index is None:
            return region
        for instance in placed:
            shapes = db.Region(instance.cell.begin_shapes_rec(index))
            for trans in instance_transformations(instance):
                region += shapes.transformed(trans)
        return region


def instance_transformations(instance):
    if not instance.is_regular_array():
        return [instance.cplx_trans]
    return [db.ICplxTrans(instance.a * column + instance.b * row) * instance.cplx_trans
            for column in range(instance.na) for row in range(instance.nb)]


class Layer:
    def __init__(self, key, name):
        self.key = key
        self.name = name
        self.counts = [0, 0]
        self.area = 0
        self.instances = 0
        self.cells = []

    @property
    def differs(self):
        return self.area > 0 or self.instances > 0 or bool(self.cells)


# Cell by cell
def compare_cell(old, new, cell_name, layers):
    old_cell = old.cells.get(cell_name)
    new_cell = new.cells.get(cell_name)
    is_top = cell_name == old.top.name

    # Own shapes and texts
    for key, layer in layers.items():
        old_shapes = old.region(old_cell, key) if old_cell else db.Region()
        new_shapes = new.region(new_cell, key) if new_cell else db.Region()
        area = (old_shapes ^ new_shapes).area()
        same_texts = (old.texts(old_cell, key) if old_cell else []) == (new.texts(new_cell, key) if new_cell else [])
        layer.area += area
        if is_top:
            layer.counts = [old.count(old_cell, key), new.count(new_cell, key)]
        if (area and not is_top) or not same_texts:
            layer.cells.append(cell_name + ("" if same_texts else " texts"))

    # Placed cells
    old_placed = instances(old_cell) if old_cell else {}
    new_placed = instances(new_cell) if new_cell else {}
    removed = [instance for key in old_placed.keys() - new_placed.keys() for instance in old_placed[key]]
    added = [instance for key in new_placed.keys() - old_placed.keys() for instance in new_placed[key]]
    removed += [instance for key in old_placed.keys() & new_placed.keys()
                for instance in old_placed[key][len(new_placed[key]):]]
    added += [instance for key in old_placed.keys() & new_placed.keys()
              for instance in new_placed[key][len(old_placed[key]):]]
    touched = {}
    for side, placed in ((old, removed), (new, added)):
        for instance in placed:
            for key in side.layers_under(instance.cell):
                touched.setdefault(key, {old: [], new: []})[side].append(instance)
    for key, by_side in touched.items():
        layers[key].instances += len(by_side[old]) + len(by_side[new])
        if is_top:
            layers[key].area += (old.flat(by_side[old], key) ^ new.flat(by_side[new], key)).area()
    return len(removed), len(added)


def mask(name):
    return name.split(".")[0]


def frozen_layers(layers, names, allowed, kit, allowed_fill=()):
    bases = {mask(name) for name in kit.values()}
    frozen = {key for key, layer in layers.items() if mask(layer.name) not in METAL_STACK}
    for name in names:
        number = re.fullmatch(r"(\d+)/(\d+)", name)
        if number:
            frozen.add((int(number.group(1)), int(number.group(2))))
        elif name in kit.values():
            frozen |= {key for key, kit_name in kit.items() if kit_name == name}
        elif name in bases:
            frozen |= {key for key, kit_name in kit.items() if mask(kit_name) == name}
        else:
            raise Unusable("the kit names no layer " + name)

    # Only the allowed masks may change, with every data type of each.
    if allowed is not None:
        for name in allowed:
            if name not in bases:
                raise Unusable("the kit names no mask " + name)
            if name not in METAL_STACK:
                raise Unusable("%s is no metal or via mask, a metal-only change can't alter it" % name)
        frozen |= {key for key, layer in layers.items() if mask(layer.name) not in allowed}

    # Fill alone may change on these masks, their wires and vias stay.
    for name in allowed_fill:
        if name not in bases:
            raise Unusable("the kit names no mask " + name)
        if name not in METAL_STACK:
            raise Unusable("%s is no metal or via mask, a metal-only change can't alter it" % name)
        if name + ".filler" not in kit.values():
            raise Unusable("the kit names no fill layer on " + name)
        frozen -= {key for key, kit_name in kit.items() if kit_name == name + ".filler"}
    return frozen


def main():
    parser = argparse.ArgumentParser(description="Layer by layer comparison of two GDS files")
    parser.add_argument("old_gds")
    parser.add_argument("new_gds")
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--frozen", nargs="*", default=[])
    parser.add_argument("--allowed", nargs="+", help="masks that may differ, every other layer is frozen")
    parser.add_argument("--allowed-fill", nargs="+", default=[],
                        help="masks whose fill may differ, with their wires frozen unless allowed")
    parser.add_argument("--changed-layers")
    args = parser.parse_args()

    if args.changed_layers and os.path.exists(args.changed_layers):
        os.remove(args.changed_layers)
    try:
        kit = kit_names(args.layer_properties)
        old, new = Side(args.old_gds), Side(args.new_gds)
        if old.top.name != new.top.name:
            raise Unusable("the top cells differ, %s in %s and %s in %s"
                           % (old.top.name, old.path, new.top.name, new.path))
        if old.layout.dbu != new.layout.dbu:
            raise Unusable("the database units differ, %g in %s and %g in %s"
                           % (old.layout.dbu, old.path, new.layout.dbu, new.path))
        layers = {key: Layer(key, kit.get(key, "-")) for key in sorted(old.layers.keys() | new.layers.keys())}
        frozen = frozen_layers(layers, args.frozen, args.allowed, kit, args.allowed_fill)
    except Unusable as error:
        print("compare: can't compare, " + str(error))
        return 2

    # Every cell by name, the top cell first
    dbu = old.layout.dbu
    top_removed, top_added = compare_cell(old, new, old.top.name, layers)
    only_old = sorted(old.cells.keys() - new.cells.keys())
    only_new = sorted(new.cells.keys() - old.cells.keys())
    for name in sorted((old.cells.keys() | new.cells.keys()) - {old.top.name}):
        compare_cell(old, new, name, layers)

    # Table
    print("compare: %s against %s, top cell %s, dbu %g um" % (new.path, old.path, old.top.name, dbu))
    print("compare: %d and %d cells, %d and %d placed in the top cell"
          % (len(old.cells), len(new.cells), old.top.child_instances(), new.top.child_instances()))
    print()
    print("%-22s %-8s %-8s %-7s %10s %10s %14s %9s  %s"
          % ("layer", "gds", "frozen", "result", "top first", "top second", "xor um2", "instances", "cells"))
    for key, layer in layers.items():
        cells = " ".join(layer.cells[:3]) + (" and %d more" % (len(layer.cells) - 3) if len(layer.cells) > 3 else "")
        print("%-22s %-8s %-8s %-7s %10d %10d %14.3f %9d  %s"
              % (layer.name, "%d/%d" % key, "frozen" if key in frozen else "", "differs" if layer.differs else "equal",
                 layer.counts[0], layer.counts[1], layer.area * dbu * dbu, layer.instances, cells or "-"))
    print()
    print("compare: top cell instances, %d only in the first and %d only in the second" % (top_removed, top_added))
    print("compare: cells only in the first: %s" % (" ".join(only_old) or "none"))
    print("compare: cells only in the second: %s" % (" ".join(only_new) or "none"))

    # Verdict
    changed = [layer for layer in layers.values() if layer.differs]
    if args.changed_layers:
        with open(args.changed_layers, "w") as listing:
            listing.writelines("%s %d/%d\n" % (layer.name, *layer.key) for layer in changed)
    print("compare: layers that differ: %s" % (" ".join(layer.name for layer in changed) or "none"))
    masks = sorted({mask(layer.name) if layer.name != "-" else "%d/%d" % layer.key for layer in changed},
                   key=lambda name: (METAL_STACK.index(name) if name in METAL_STACK else len(METAL_STACK), name))
    print("compare: masks that differ: %s" % (" ".join(masks) or "none"))
    broken = [layer for layer in changed if layer.key in frozen]
    for layer in broken:
        print("compare: FAIL, frozen layer %s %d/%d differs" % (layer.name, *layer.key))
    if broken:
        return 1
    print("compare: pass, the %d frozen layers are equal" % len(frozen & layers.keys()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
