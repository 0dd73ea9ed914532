#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_eco_cells.py  Cells, pins and outline against the base
# -----------------------------------------------------------------------------

import argparse
import re
import sys

ENTRY = re.compile(r"-\s+(\S+)\s+(\S+)(.*);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
SHOWN = 5


class Unusable(Exception):
    pass


def sections(path):
    """Outline, units, and the entries of COMPONENTS and PINS by name."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unusable("can't read %s: %s" % (path, error.strerror))
    found = {}
    for keyword in ("DIEAREA", "UNITS DISTANCE MICRONS"):
        match = re.search(r"^\s*%s\s+([^;]*);" % keyword, text, re.M)
        if not match:
            raise Unusable("%s has no %s line" % (path, keyword))
        found[keyword] = " ".join(match.group(1).split())
    for name in ("COMPONENTS", "PINS"):
        match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise Unusable("%s has no complete %s section" % (path, name))
        entries = {}
        for chunk in match.group(2).split(";")[:-1]:
            entry = ENTRY.match(chunk.strip() + ";")
            if not entry:
                raise Unusable("%s: can't read the %s entry '%s'" % (path, name, " ".join(chunk.split())[:80]))
            entries[entry.group(1).replace("\\", "")] = (entry.group(2), " ".join(entry.group(3).split()))
        if len(entries) != int(match.group(1)):
            raise Unusable("%s: %s declares %s entries and holds %d" % (path, name, match.group(1), len(entries)))
        found[name] = entries
    return found


def placement(text):
    match = PLACEMENT.search(text)
    return match.groups() if match else None


def listed(names):
    names = sorted(names)
    return " ".join(names[:SHOWN]) + (" and %d more" % (len(names) - SHOWN) if len(names) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser(description="Cells, pins and outline of a changed DEF against its base")
    parser.add_argument("base_def")
    parser.add_argument("changed_def")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        base = sections(args.base_def)
        changed = sections(args.changed_def)
    except Unusable as error:
        print("metal eco cells: can't compare, " + str(error))
        return 2

    # Cells by name: master, then placement status, location and orientation
    old_cells, new_cells = base["COMPONENTS"], changed["COMPONENTS"]
    added = new_cells.keys() - old_cells.keys()
    removed = old_cells.keys() - new_cells.keys()
    resized, moved = [], []
    for name in old_cells.keys() & new_cells.keys():
        (old_master, old_rest), (new_master, new_rest) = old_cells[name], new_cells[name]
        if old_master != new_master:
            resized.append(name)
        elif placement(old_rest) != placement(new_rest):
            moved.append(name)

    # Pins by name, every field
    old_pins, new_pins = base["PINS"], changed["PINS"]
    pins = (old_pins.keys() ^ new_pins.keys()) | {name for name in old_pins.keys() & new_pins.keys()
                                                  if old_pins[name] != new_pins[name]}
    outline = [keyword for keyword in ("DIEAREA", "UNITS DISTANCE MICRONS") if base[keyword] != changed[keyword]]

    rows = [("cells in the base", len(old_cells), ""),
            ("cells in the change", len(new_cells), ""),
            ("cells added", len(added), listed(added)),
            ("cells removed", len(removed), listed(removed)),
            ("cells moved", len(moved), listed(moved)),
            ("cells resized", len(resized), listed(resized)),
            ("pins changed", len(pins), listed(pins)),
            ("outline or units changed", len(outline), " ".join(outline))]
    with open(args.report, "w") as report:
        report.write("%s against %s\n\n" % (args.changed_def, args.base_def))
        for label, count, names in rows:
            report.write("%-26s %8d  %s\n" % (label, count, names))
    for label, count, names in rows[2:]:
        if count:
            print("metal eco cells: FAIL, %d %s: %s" % (count, label, names))
    if any(count for label, count, names in rows[2:]):
        return 1
    print("metal eco cells: pass, %d cells and %d pins as in the base, outline equal" % (len(new_cells), len(new_pins)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
