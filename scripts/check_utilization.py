#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_utilization.py  Cells and macros over the core of a DEF
# -----------------------------------------------------------------------------
"""Utilization of a placed or routed DEF: the area of placed cells and
macros over the core that the rows span. Fill cells do not count.

Exit status 0 means the utilization lies at or under the limit, 1 that it
lies over it and 2 that the check could not run.
"""

import argparse
import re
import sys
from pathlib import Path

FILL_PREFIX = "sg13g2_fill_"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def utilization(def_path, sizes):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise ValueError("the DEF has no rows")
    x0 = min(int(row[1]) for row in rows)
    y0 = min(int(row[2]) for row in rows)
    x1 = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    levels = sorted(set(int(row[2]) for row in rows))
    if len(levels) < 2:
        raise ValueError("the row height can't be found from one row")
    row_height = min(upper - lower for lower, upper in zip(levels, levels[1:]))
    y1 = levels[-1] + row_height
    core_area = (x1 - x0) * (y1 - y0) / units / units

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)", section, re.M | re.S)
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    unknown = set()
    for _name, master, _status in components:
        if master.startswith(FILL_PREFIX):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if min(width, height) > 50:
            macro_area += width * height
        else:
            cell_area += width * height
            cells += 1
    if unknown:
        raise ValueError("masters without a LEF size: " + " ".join(sorted(unknown)[:10]))
    if cells == 0:
        raise ValueError("the DEF has no placed cells")
    return cells, cell_area, macro_area, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        cells, cell_area, macro_area, core_area = utilization(args.def_file, lef_sizes(args.lef))
    except (OSError, ValueError, AttributeError) as error:
        print(f"utilization: can't check {args.def_file}: {error}")
        return 2

    percent = 100.0 * (cell_area + macro_area) / core_area
    print(f"{'placed cells':<16} {cells:>12d}")
    print(f"{'cell area':<16} {cell_area:>12.1f} um2")
    print(f"{'macro area':<16} {macro_area:>12.1f} um2")
    print(f"{'core area':<16} {core_area:>12.1f} um2")
    print(f"{'utilization':<16} {percent:>12.2f} %  (limit {args.max_pct:.1f} %)")
    if percent > args.max_pct:
        print(f"utilization: FAIL, {percent:.2f} % is over {args.max_pct:.1f} %")
        return 1
    print("utilization: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
