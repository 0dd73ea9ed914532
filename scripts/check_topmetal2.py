#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_topmetal2.py  No TopMetal2 or TopVia2 shapes in the block's GDS
# -----------------------------------------------------------------------------
"""TopMetal2 belongs to the chip, so the block draws nothing on it or on the
via below it, and its spacing to the chip's straps is then met by
construction. Every cell of the hierarchy is searched, the SRAMs included.

Exit status 0 means no shape was found, 1 that some were, and 2 that the
check could not run.
"""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the kit, any datatype
LAYERS = {"TopVia2": 133, "TopMetal2": 134}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"topmetal2: can't read {args.gds}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"topmetal2: expected one top cell in {args.gds}, found {len(tops)}")
        return 2
    top = tops[0]

    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in LAYERS.items():
            if info.layer != number:
                continue
            shapes = top.begin_shapes_rec(index)
            count = 0
            first = None
            while not shapes.at_end():
                if first is None:
                    first = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                count += 1
                shapes.next()
            if count:
                found[f"{name} {info.layer}/{info.datatype}"] = (count, first)

    if found:
        for layer, (count, first) in sorted(found.items()):
            print(f"topmetal2: FAIL, {count} shapes on {layer}, the first at {first}")
        return 1
    print(f"topmetal2: pass, no shape on TopMetal2 or TopVia2 in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
