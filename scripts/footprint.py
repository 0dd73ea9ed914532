#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# footprint.py  Outline and pins of a block from its LEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    if x1 <= 0.0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0.0:
        return "south"
    if y2 >= height:
        return "north"
    return "inside"


def read_lef(path, macro):
    text = open(path).read()
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(macro), re.escape(macro)),
                      text, re.M | re.S)
    if not match:
        sys.exit("%s: no MACRO %s" % (path, macro))
    body = match.group(1)

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit("%s: MACRO %s has no SIZE" % (path, macro))
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        sys.exit("%s: pin %s has a shape before its layer" % (path, name))
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
                else:
                    sys.exit("%s: pin %s: unread line '%s'" % (path, name, line.strip()))
        if not direction or not use or not shapes:
            sys.exit("%s: pin %s lacks a direction, use or shape" % (path, name))
        pins.append((name, direction.group(1).lower(), use.group(1).lower(), shapes))

    if not pins:
        sys.exit("%s: MACRO %s has no pins" % (path, macro))
    return width, height, pins


def write_record(width, height, pins, source, out):
    out.write("# Footprint of the block, written by scripts/footprint.py from %s\n" % source)
    out.write("# Generated file: rewrite it with the script, do not edit it.\n")
    out.write("outline %.3f %.3f\n" % (width, height))

    signals = [pin for pin in pins if pin[2] not in ("power", "ground")]
    supplies = [pin for pin in pins if pin[2] in ("power", "ground")]

    out.write("\n# signal pins: name direction layer edge x1 y1 x2 y2 width height\n")
    for name, direction, use, shapes in sorted(signals):
        for layer, rect in sorted(shapes):
            out.write("pin %-20s %-6s %-9s %-6s %9.3f %9.3f %9.3f %9.3f %6.3f %6.3f\n" % (
                name, direction, layer, edge_of(rect, width, height), *rect,
                rect[2] - rect[0], rect[3] - rect[1]))

    out.write("\n# supply pins: name use direction layer x1 y1 x2 y2\n")
    for name, direction, use, shapes in sorted(supplies):
        for layer, rect in sorted(shapes):
            out.write("supply %-4s %-6s %-6s %-9s %9.3f %9.3f %9.3f %9.3f\n" % (
                name, use, direction, layer, *rect))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="difrx")
    parser.add_argument("--source", help="what the record names as its source (default: the LEF path)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef, args.macro)
    with open(args.output, "w") as out:
        write_record(width, height, pins, args.source or args.lef, out)

    signal_count = sum(1 for pin in pins if pin[2] not in ("power", "ground"))
    print("%s: outline %.3f by %.3f um, %d signal pins, %d supply pins" % (
        args.output, width, height, signal_count, len(pins) - signal_count))


if __name__ == "__main__":
    main()
