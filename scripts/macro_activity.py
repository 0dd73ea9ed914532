#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# macro_activity.py  SRAM accesses per port and idle clock edges
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LINE = re.compile(r"ACTIVITY port (\S+) (\d+) (\d+) (\d+) (\d+) (\d+) ([\d.]+)$")


class ActivityError(Exception):
    pass


def table(heading, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(heading, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read_log(path, scope):
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("ACTIVITY port"):
            continue
        match = LINE.match(line.strip())
        if not match:
            raise ActivityError(f"{path}:{number}: can't read '{line.strip()}'")
        name = match.group(1)
        if not name.startswith(scope + "."):
            raise ActivityError(f"{path}:{number}: {name} lies outside {scope}")
        edges, enabled, reads, writes, accesses = (int(match.group(index)) for index in range(2, 7))
        found[name[len(scope) + 1:]] = {"edges": edges, "enabled": enabled, "reads": reads, "writes": writes,
                                        "accesses": accesses, "end_ns": float(match.group(7))}
    if not found:
        raise ActivityError(f"{path}: no macro port lines")
    return found


def ports(design, log):
    found = []
    for macro in design["macros"]:
        for letter, clock in sorted(macro["ports"].items()):
            key = macro["path"].replace("/", ".") + f".u_activity_{letter.lower()}"
            if key not in log:
                raise ActivityError(f"{macro['path']} port {letter}: not in the log")
            found.append(dict(log.pop(key), macro=macro["path"], port=letter, clock=clock))
    if log:
        raise ActivityError(f"{len(log)} ports of the log are not in the map, such as {next(iter(log))}")

    edges = {}
    ends = {port["end_ns"] for port in found}
    if len(ends) != 1:
        raise ActivityError(f"the ports report different end times: {sorted(ends)}")
    for port in found:
        if port["edges"] == 0:
            raise ActivityError(f"{port['clock']} of {port['macro']} port {port['port']} has no edges")
        known = edges.setdefault(port["clock"], port["edges"])
        if known != port["edges"]:
            raise ActivityError(f"{port['macro']} port {port['port']}: {port['edges']} edges of {port['clock']}, "
                                f"other ports saw {known}")
    return found, ends.pop()


def main():
    parser = argparse.ArgumentParser(description="Tables of SRAM port activity from a monitored run.")
    parser.add_argument("--map", required=True, help="map of scripts/activity_binds.py")
    parser.add_argument("--log", required=True, help="simulation log with the monitors' lines")
    parser.add_argument("--scope", required=True, help="hierarchical name of the design in the bench")
    parser.add_argument("--run", required=True, help="name of the run, for the titles")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.map).read_text())
        port_list, end_ns = ports(design, read_log(args.log, args.scope))
    except (ActivityError, OSError, KeyError, ValueError) as error:
        print(f"macro activity: {error}", file=sys.stderr)
        return 1
    if end_ns <= 0:
        print(f"macro activity: {args.log}: the run ends at {end_ns} ns", file=sys.stderr)
        return 1

    seconds = end_ns * 1e-9
    rows = []
    for port in port_list:
        idle = port["edges"] - port["accesses"]
        rows.append([port["macro"], port["port"], port["clock"],
                     f"{port['reads'] / seconds / 1e6:.3f}", f"{port['writes'] / seconds / 1e6:.3f}",
                     port["reads"], port["writes"], port["edges"], idle,
                     f"{100.0 * idle / port['edges']:.2f}", ""])
    enabled_idle = [port for port in port_list if port["enabled"] > port["accesses"]]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "macros.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["macro", "port", "clock", "edges", "enabled", "reads", "writes", "accesses", "end_ns"])
        for port in port_list:
            writer.writerow([port["macro"], port["port"], port["clock"], port["edges"], port["enabled"],
                             port["reads"], port["writes"], port["accesses"], port["end_ns"]])

    text = [f"Macro activity of {args.run}", ""]
    text += [f"The accesses of each SRAM port over the whole run ({end_ns / 1000:.3f} us) are listed below. "
             "Idle edges are those of the port's clock with neither a read nor a write. Power is taken "
             "from the sign-off report of the same run.", ""]
    text.append(table(["Macro", "Port", "Clock", "Reads (M/s)", "Writes (M/s)", "Reads", "Writes", "Edges",
                       "Idle edges", "Idle %", "Power (mW)"], rows))
    if enabled_idle:
        text += ["", "Ports enabled on edges without a read or a write: " +
                 ", ".join(f"{p['macro']} {p['port']} ({p['enabled'] - p['accesses']})" for p in enabled_idle)]
    (out / "macros.rst").write_text("\n".join(text) + "\n")

    print(f"macro activity: {len(port_list)} ports of {len(design['macros'])} macros over {end_ns / 1000:.3f} us")
    return 0


if __name__ == "__main__":
    sys.exit(main())
