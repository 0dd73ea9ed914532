#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# register_activity.py  Register load shares and unchanging flops
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from collections import OrderedDict
from pathlib import Path

LINE = re.compile(r"ACTIVITY register (\S+) (\d+) (\d+) (\d+) (\d+) ([0-9a-fA-FxXzZ]+) ([0-9a-fA-FxXzZ]+)$")
FATE = re.compile(r"^(?:(.*)/)?([A-Za-z_]\w*)((?:\[\d+\])*)$")


class ActivityError(Exception):
    pass


def where(unit, name):
    return f"{unit}/{name}" if unit else name


def percent(part, whole):
    value = 100.0 * part / whole
    if value == 0 or value >= 1:
        return f"{value:.2f}"
    return f"{value:.3g}"


def hex_bits(text, bits):
    """Known bits of a hex dump, as an integer and a mask of the known ones."""
    value = known = 0
    for char in text:
        value <<= 4
        known <<= 4
        if char in "xXzZ":
            continue
        value |= int(char, 16)
        known |= 0xF
    mask = (1 << bits) - 1
    return value & mask, known & mask


def ranges(indices):
    spans = []
    for index in sorted(indices):
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in reversed(spans))


def table(heading, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(heading, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# =============================================================================
# Inputs
# =============================================================================

def read_log(path, scope):
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("ACTIVITY register"):
            continue
        match = LINE.match(line.strip())
        if not match:
            raise ActivityError(f"{path}:{number}: can't read '{line.strip()}'")
        name = match.group(1)
        if not name.startswith(scope + "."):
            raise ActivityError(f"{path}:{number}: {name} lies outside {scope}")
        found[name[len(scope) + 1:]] = {
            "bits": int(match.group(2)), "edges": int(match.group(3)), "loads": int(match.group(4)),
            "changes": int(match.group(5)), "toggled": match.group(6), "last": match.group(7)}
    if not found:
        raise ActivityError(f"{path}: no register activity lines")
    return found


def read_fates(path):
    """Bits of each register by synthesis: (unit, name) -> {(element, bit): (class, why)}."""
    fates = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        match = FATE.match(fields[0])
        if len(fields) != 3 or not match:
            raise ActivityError(f"{path}:{number}: can't read '{line.strip()}'")
        indices = [int(index) for index in re.findall(r"\[(\d+)\]", match.group(3))]
        fates.setdefault((match.group(1) or "", match.group(2)), {})[tuple(indices)] = (fields[1], fields[2])
    if not fates:
        raise ActivityError(f"{path}: no register bits")
    return fates


# =============================================================================
# Banks
# =============================================================================

def banks(design, log, fates):
    found = OrderedDict()
    expected = set()
    for instance in design["instances"]:
        for register in design["modules"][instance["module"]]:
            prefix = instance["path"] + "/" if instance["path"] else ""
            key = prefix.replace("/", ".") + register["monitor"]
            expected.add(key)
            if key not in log:
                element = "" if register["element"] is None else f"[{register['element']}]"
                raise ActivityError(f"{prefix}{register['name']}{element}: not in the log")
            if register["clock"] not in instance["clocks"]:
                raise ActivityError(f"{prefix}{register['name']}: clock net {register['clock']} "
                                    f"has no clock in the map")
            bank = found.setdefault((instance["path"], register["name"]), {
                "unit": instance["path"] or design["top"], "name": register["name"],
                "phrase": register["phrase"],
                "clock": instance["clocks"][register["clock"]], "elements": []})
            # A gated register is counted on its gate's free clock, with the gate's enable as its load.
            gate = prefix + register["gate"] if register.get("gate") else ""
            bank["elements"].append(dict(log[key], element=register["element"], gate=gate))
    extra = sorted(set(log) - expected)
    if extra:
        raise ActivityError(f"{len(extra)} monitors of the log are not in the map, such as {extra[0]}")

    for (unit, name), bank in found.items():
        bits = fates.pop((unit, name), None)
        if bits is None:
            raise ActivityError(f"{where(unit, name)}: synthesis lists no such register")
        array = bank["elements"][0]["element"] is not None
        for element in bank["elements"]:
            if array:
                own = {key[1:] or (0,): fate for key, fate in bits.items() if key[0] == element["element"]}
            else:
                own = {key or (0,): fate for key, fate in bits.items()}
            if len(own) != element["bits"]:
                raise ActivityError(f"{where(unit, name)}: the simulator holds {element['bits']} bits, "
                                    f"synthesis {len(own)}")
            low = min(index[0] for index in own)
            element["fates"] = {index[0] - low: fate for index, fate in own.items()}
            element["low"] = low
    if fates:
        unit, name = next(iter(fates))
        raise ActivityError(f"{where(unit, name)}: a register of synthesis that the map does not hold")
    return list(found.values())


def clock_edges(bank_list):
    edges = {}
    for bank in bank_list:
        for element in bank["elements"]:
            known = edges.setdefault(bank["clock"], element["edges"])
            if element["edges"] == 0:
                raise ActivityError(f"{bank['clock']} has no edges at {bank['unit']}/{bank['name']}")
            if known != element["edges"]:
                raise ActivityError(f"{bank['unit']}/{bank['name']}: {element['edges']} edges of "
                                    f"{bank['clock']}, other registers saw {known}")
    return edges


# =============================================================================
# Tables
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Tables of register activity from a monitored run.")
    parser.add_argument("--map", required=True, help="map of scripts/activity_binds.py")
    parser.add_argument("--log", required=True, help="simulation log with the monitors' lines")
    parser.add_argument("--fates", required=True, help="register bits as synthesis classes them")
    parser.add_argument("--scope", required=True, help="hierarchical name of the design in the bench")
    parser.add_argument("--run", required=True, help="name of the run, for the titles")
    parser.add_argument("--min-bits", type=int, default=8)
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.map).read_text())
        bank_list = banks(design, read_log(args.log, args.scope), read_fates(args.fates))
        edges = clock_edges(bank_list)
    except (ActivityError, OSError, KeyError, ValueError) as error:
        print(f"register activity: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # per bank and per element
    rows = []
    elements = []
    constant = []
    unchanged = []
    per_clock = {}
    for bank in bank_list:
        count = len(bank["elements"])
        width = bank["elements"][0]["bits"]
        bits = sum(element["bits"] for element in bank["elements"])
        loads = sum(element["loads"] for element in bank["elements"])
        changes = sum(element["changes"] for element in bank["elements"])
        total = sum(element["edges"] for element in bank["elements"])
        array = bank["elements"][0]["element"] is not None
        name = bank["name"]
        if array:
            first = min(element["element"] for element in bank["elements"])
            last = max(element["element"] for element in bank["elements"])
            name += f"[{count}]" if first == 0 else f"[{first}:{last}]"
        gated = sum(element["bits"] for element in bank["elements"] if element["gate"])
        clock = per_clock.setdefault(bank["clock"], {"bits": 0, "wide": 0, "load_bits": 0.0, "change_bits": 0.0,
                                                     "quiet": 0, "unread": 0, "gated": 0})
        clock["bits"] += bits
        clock["gated"] += gated
        clock["unread"] += sum(fate == ("plain", "unread") for element in bank["elements"]
                               for fate in element["fates"].values())
        clock["load_bits"] += bits * loads / total
        clock["change_bits"] += bits * changes / total
        if changes / total < 0.01:
            clock["quiet"] += bits
        if bits >= args.min_bits:
            clock["wide"] += bits
            rows.append([bank["unit"], name, bank["clock"], bits,
                         "yes" if gated == bits else "partly" if gated else "no", bank["phrase"],
                         percent(loads, total), percent(changes, total)])
        for element in bank["elements"]:
            label = bank["name"] + ("" if element["element"] is None else f"[{element['element']}]")
            toggled, _ = hex_bits(element["toggled"], element["bits"])
            last, known = hex_bits(element["last"], element["bits"])
            still = [bit for bit in range(element["bits"]) if not toggled >> bit & 1]
            elements.append([bank["unit"], label, bank["clock"], element["bits"], element["edges"],
                             element["loads"], element["changes"], len(still), element["gate"]])
            element["row"] = [bank["unit"], label, element["bits"],
                              percent(element["loads"], element["edges"]),
                              percent(element["changes"], element["edges"])]
            fixed = [bit for bit in still
                     if element["fates"][bit][0] == "fixed" or "constant" in element["fates"][bit][1]]
            if fixed:
                value = "".join("x" if not known >> bit & 1 else str(last >> bit & 1) for bit in reversed(fixed))
                constant.append([bank["unit"], label, bank["clock"],
                                 ranges(bit + element["low"] for bit in fixed), len(fixed),
                                 value, element["fates"][fixed[0]][1]])
            groups = OrderedDict()
            for bit in still:
                if bit not in fixed:
                    fate = element["fates"][bit]
                    groups.setdefault("-" if fate[0] == "kept" else f"{fate[0]}: {fate[1]}", []).append(bit)
            value = "x" if known != (1 << element["bits"]) - 1 else f"{last:#x}"
            for fate, group in groups.items():
                unchanged.append([bank["unit"], label, bank["clock"],
                                  ranges(bit + element["low"] for bit in group), len(group),
                                  "never loaded" if element["loads"] == 0 else "loaded, unchanged",
                                  value, fate])

    with open(out / "registers.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "register", "clock", "bits", "edges", "loads", "changes", "unchanged_bits",
                         "gate"])
        writer.writerows(elements)

    total_bits = sum(clock["bits"] for clock in per_clock.values())
    summary = [[name, edges[name], clock["bits"], clock["gated"], clock["unread"], clock["wide"],
                percent(clock["load_bits"], clock["bits"]), percent(clock["change_bits"], clock["bits"]),
                clock["quiet"]]
               for name, clock in sorted(per_clock.items())]
    summary.append(["all", "", total_bits, sum(c["gated"] for c in per_clock.values()),
                    sum(c["unread"] for c in per_clock.values()),
                    sum(c["wide"] for c in per_clock.values()),
                    percent(sum(c["load_bits"] for c in per_clock.values()), total_bits),
                    percent(sum(c["change_bits"] for c in per_clock.values()), total_bits),
                    sum(c["quiet"] for c in per_clock.values())])

    text = [f"Register activity of {args.run}", ""]
    text += ["The flops of each clock, with the shares of its edges on which they load and on which "
             "they take a new value, weighted by bits, are listed below. Gated flops sit behind a register "
             "clock gate on that clock and load on the edges where the gate's enable is high. Unread flops "
             "are those that synthesis finds no logic reading and leaves out of the netlist.", ""]
    text.append(table(["Clock", "Edges", "Flops", "Gated", "Unread", f"In banks of {args.min_bits}+", "Load %",
                       "New value %", "Flops new on < 1 %"], summary))
    text += ["", f"Each bank of {args.min_bits} bits or more is listed below in the order of the RTL. "
             "Load % is the share of the clock's edges on which the load condition holds, and "
             "New value % the share on which the value changes. An array counts all its elements.", ""]
    text.append(table(["Unit", "Register", "Clock", "Bits", "Gated", "Load condition", "Load %", "New value %"],
                      rows))
    # Arrays whose elements differ by more than a tenth of the largest share
    element_rows = []
    for bank in bank_list:
        shares = [element["changes"] / element["edges"] for element in bank["elements"]]
        if len(shares) > 1 and max(shares) - min(shares) > 0.1 * max(shares):
            element_rows += [element["row"] for element in bank["elements"]]
    if element_rows:
        text += ["", "The elements of the arrays whose new-value shares differ by more than a tenth of the "
                 "largest are listed below. The elements of every other array lie within that band.", ""]
        text.append(table(["Unit", "Element", "Bits", "Load %", "New value %"], element_rows))
    (out / "registers.rst").write_text("\n".join(text) + "\n")

    text = [f"Unchanging flops of {args.run}", ""]
    text += ["The flops that synthesis proves constant from reset on are listed below.", ""]
    text.append(table(["Unit", "Register", "Clock", "Bits", "Count", "Value", "Synthesis"], constant)
                if constant else "None.")
    text += ["", "The flops that kept their value through the run without being constant by construction are "
             "listed below. Value is that of the whole register at the end of the run, and a synthesis "
             "class other than kept is given.", ""]
    text.append(table(["Unit", "Register", "Clock", "Bits", "Count", "On the workload", "Value", "Synthesis"],
                      unchanged) if unchanged else "None.")
    (out / "unchanging.rst").write_text("\n".join(text) + "\n")

    print(f"register activity: {len(bank_list)} registers, {total_bits} flops on {len(edges)} clocks, "
          f"{len(rows)} banks of {args.min_bits} bits or more, "
          f"{sum(row[4] for row in constant)} flops constant, {sum(row[4] for row in unchanged)} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
