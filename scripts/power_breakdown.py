#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py  Sign-off power split into tables
# -----------------------------------------------------------------------------

import argparse
import collections
import json
import math
import os
import re
import sys
import textwrap

from gating_estimate import (CHANGE_NAMES, EstimateError, enable_shares, gate_unit, plan_change,
                             read_registers)

TOLERANCE = 0.01
ESTIMATE_TOLERANCE = 0.25
SLACK_TOLERANCE_NS = 0.01

REPAIR_KINDS = [
    ("rebuffer", r"rebuffer\d+"),
    ("split", r"split\d+"),
    ("fanout", r"fanout\d+"),
    ("load_slew", r"load_slew\d+"),
    ("max_length", r"max_length\d+"),
    ("max_cap", r"max_cap\d+"),
    ("wire", r"wire\d+"),
    ("hold", r"hold\d+"),
    ("port", r"(input|output)\d+|scan_(in|out)_buffer_\d+|\w+_port_buffer\d+"),
]

COLUMNS = {
    "register": "flops",
    "logic": "logic",
    "repair": "repair",
    "clock buffer": "clock buf",
    "clock gate": "clock gate",
    "clock register gate": "reg gate",
    "clock mux": "clock mux",
    "sram": "SRAM",
    "spare": "spare",
    "tie": "tie",
    "fill": "fill",
    "antenna": "antenna",
}

CLASS_NOTE = (
    "Classes: flops are the registers. Clock buf, gate and mux are the cells that drive "
    "a clock net: tree buffers and delay cells, the divider clock gates, the root clock "
    "multiplexers, and the scan_clk buffers, which carry no clock in func. Reg gate is the "
    "register clock gates, which pass their own clock to a bank of flops. Repair is the "
    "buffers that timing and design repair inserted (rebuffer, split, fanout, load_slew, "
    "max_length, max_cap, wire, hold) and the port buffers (input, output, scan_in/out and "
    "port buffers). Spare cells (spare_*), tie cells, fill and antenna diodes stand apart. "
    "Every other cell is logic.")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def milliwatts(watts):
    return watts * 1e3


def mw(watts):
    return f"{milliwatts(watts):.4f}"


def check_sum(label, value, reference):
    if abs(value - reference) > TOLERANCE * abs(reference):
        raise InputError(f"{label}: {value:.4f} mW against {reference:.4f} mW, more than "
                         f"{TOLERANCE:.0%} apart")


# =============================================================================
# Inputs
# =============================================================================

def read_report(path):
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"{path}: no figures ({error})")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "macro_power_mw", "pad_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: figures missing: {', '.join(missing)}")
    return figures


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != header:
            raise InputError(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power that is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: a power that is not finite")
            # The timer adds in single precision.
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise InputError(f"{path}:{number}: parts do not add up to the total")
            name = plain(fields[0])
            if name in instances:
                raise InputError(f"{path}:{number}: {name} listed twice")
            instances[name] = {"cell": fields[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def split_clocks(text):
    return [] if text == "-" else text.split(",")


def read_timing(path):
    facts = {"worst": None, "ports": {}, "cells": {}, "pins": collections.defaultdict(list)}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "worst" and len(fields) == 3:
                    facts["worst"] = float(fields[2])
                elif fields[0] == "port" and len(fields) == 6:
                    name, direction, net, clocks, launch = fields[1:]
                    facts["ports"][name] = {"direction": direction, "net": net,
                                            "clocks": split_clocks(clocks), "launch": launch}
                elif fields[0] == "cell" and len(fields) == 6:
                    name, cell, area, kind, slack = fields[1:]
                    facts["cells"][name] = {"cell": cell, "area": float(area), "kind": kind,
                                            "slack": None if slack == "-" else float(slack)}
                elif fields[0] == "pin" and len(fields) == 7:
                    instance, pin, direction, net, role, clocks = fields[1:]
                    facts["pins"][instance].append({"pin": pin, "direction": direction,
                                                    "net": net, "role": role,
                                                    "clocks": split_clocks(clocks)})
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read: {line.strip()[:80]}")
    if facts["worst"] is None or not facts["cells"]:
        raise InputError(f"{path}: no worst slack or no cells")
    return facts


def read_clock_pins(path):
    facts = {"total": None, "pins": None, "srams": collections.defaultdict(dict),
             "registers": {}, "gates": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "total" and len(fields) == 2:
                    facts["total"] = float(fields[1])
                elif fields[0] == "pins" and len(fields) == 3:
                    facts["pins"] = (int(fields[1]), int(fields[2]))
                elif fields[0] == "sram" and len(fields) == 6:
                    facts["srams"][plain(fields[1])][fields[3]] = float(fields[4])
                elif fields[0] == "gate" and len(fields) == 4:
                    facts["gates"][plain(fields[1])] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "register" and len(fields) == 6:
                    facts["registers"][plain(fields[1])] = {
                        "internal": float(fields[3]), "total": float(fields[4]),
                        "clock_pin": float(fields[5])}
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read: {line.strip()[:80]}")
    if facts["total"] is None or facts["pins"] is None or not facts["registers"]:
        raise InputError(f"{path}: no total, pin count or registers")
    return facts


def read_def_components(path):
    names = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+", line)
                if match:
                    names.add(plain(match.group(1)))
    if not names:
        raise InputError(f"{path}: no COMPONENTS")
    return names


def read_wire_capacitance(path, wanted):
    # A D_NET's total is its ground and coupling capacitance, in pF once the
    # C_UNIT is applied. The slow and fast files carry a scaled unit.
    scale = None
    names = {}
    capacitance = {}
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*PORTS"):
                in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                key, total = line.split()[1:3]
                net = plain(names.get(key, key))
                if net in wanted:
                    capacitance[net] = float(total) * scale
            elif in_map and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if scale is None:
        raise InputError(f"{path}: no *C_UNIT")
    missing = sorted(wanted - capacitance.keys())
    if missing:
        raise InputError(f"{path}: no parasitics for {len(missing)} clock nets, e.g. {missing[0]}")
    return capacitance


def read_library_drives(paths):
    drives = collections.defaultdict(set)
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+?)_(\d+)\"?\s*\)", text, re.M):
            drives[match.group(1)].add(int(match.group(2)))
    if not drives:
        raise InputError(f"no cells in {' '.join(paths)}")
    return drives


# =============================================================================
# Classes and clock domains
# =============================================================================

def repair_kind(name):
    for kind, pattern in REPAIR_KINDS:
        if re.fullmatch(pattern, name):
            return kind
    return None


def trace_scan_clock(timing, scan_clock):
    port = timing["ports"].get(scan_clock)
    if port is None:
        raise InputError(f"no port {scan_clock}")
    loads = collections.defaultdict(list)
    for instance, pins in timing["pins"].items():
        for pin in pins:
            if pin["direction"] == "input":
                loads[pin["net"]].append((instance, pin))
    nets, cells, sinks = {port["net"]}, set(), []
    waiting = [port["net"]]
    while waiting:
        net = waiting.pop()
        for instance, pin in loads[net]:
            if timing["cells"][instance]["kind"] not in ("buffer", "inverter"):
                sinks.append(f"{instance}/{pin['pin']}")
                continue
            cells.add(instance)
            for output in timing["pins"][instance]:
                if output["direction"] == "output" and output["net"] not in nets:
                    nets.add(output["net"])
                    waiting.append(output["net"])
    return {"nets": nets, "cells": cells, "sinks": sinks}


def classify(instances, timing, macros, scan_tree):
    rows = {}
    for name, power in instances.items():
        pins = timing["pins"].get(name, [])
        inputs = [pin for pin in pins if pin["direction"] == "input"]
        outputs = [pin for pin in pins if pin["direction"] == "output"]
        subclass = ""
        if power["cell"] in macros:
            kind = "sram"
        elif not pins:
            kind = "fill"
        elif name.startswith("spare_"):
            kind = "spare"
        elif not outputs:
            kind = "antenna"
        elif not inputs:
            kind = "tie"
        elif any(pin["clocks"] for pin in outputs) or name in scan_tree["cells"]:
            kind = "clock"
            clock_inputs = {clock for pin in inputs if pin["role"] == "clock" for clock in pin["clocks"]}
            clock_outputs = {clock for pin in outputs for clock in pin["clocks"]}
            if clock_inputs and clock_outputs <= clock_inputs:
                subclass = "register gate"
            elif any(pin["role"] == "clock" for pin in inputs):
                subclass = "gate"
            elif "mux" in power["cell"]:
                subclass = "mux"
            else:
                subclass = "buffer"
        elif timing["cells"][name]["kind"] == "register":
            kind = "register"
        elif repair_kind(name):
            kind = "repair"
            subclass = repair_kind(name)
        else:
            kind = "logic"
        column = f"clock {subclass}" if kind == "clock" else kind
        rows[name] = {"class": kind, "subclass": subclass, "column": column}
    return rows


def single_clock(clocks, otherwise):
    clocks = sorted(set(clocks))
    return "+".join(clocks) if clocks else otherwise


def assign_domains(rows, timing, clock_order, scan_clock):
    pins = timing["pins"]
    net_driver = {}
    for instance, instance_pins in pins.items():
        for pin in instance_pins:
            if pin["direction"] == "output":
                net_driver[pin["net"]] = (instance, pin)
    port_launch = {port["net"]: port["launch"] for port in timing["ports"].values()
                   if port["direction"] == "input" and port["launch"] != "-"}

    # Spare cells that a metal change put to use take their domain like any
    # other cell. Unused ones have tied inputs and fall under none.
    domains = {}
    sram_sides = {}
    for name, row in rows.items():
        kind = row["class"]
        if kind == "sram":
            sram_sides[name] = {pin["pin"].split("_", 1)[0]: pin["clocks"][0] for pin in pins[name]
                                if pin["role"] == "register_clock" and pin["clocks"]}
        elif timing["cells"][name]["kind"] == "register":
            domains[name] = single_clock([clock for pin in pins[name] if pin["role"] == "register_clock"
                                          for clock in pin["clocks"]], "none")
        elif kind == "clock":
            domains[name] = single_clock([clock for pin in pins[name] if pin["direction"] == "output"
                                          for clock in pin["clocks"]], scan_clock)
        elif kind in ("tie", "fill", "antenna"):
            domains[name] = "none"

    def driven_by(net):
        if net in port_launch:
            return port_launch[net]
        if net not in net_driver:
            return None
        instance, pin = net_driver[net]
        if rows[instance]["class"] == "sram":
            return sram_sides[instance].get(pin["pin"].split("_", 1)[0])
        if instance not in domains:
            return ("cell", instance)
        if rows[instance]["class"] == "clock" or domains[instance] == "none":
            return None
        return domains[instance]

    # Depth-first with a stack of its own, since the adder chains run deeper
    # than Python's recursion. A cell met again on its own loop counts as
    # carrying no clock.
    mixed = set()
    opened = set()
    for start, row in rows.items():
        if start in domains or row["class"] == "sram":
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name in domains:
                stack.pop()
                continue
            opened.add(name)
            pending = []
            votes = collections.Counter()
            for pin in pins[name]:
                if pin["direction"] != "input" or pin["clocks"]:
                    continue
                label = driven_by(pin["net"])
                if isinstance(label, tuple):
                    driver = label[1]
                    if driver in domains:
                        label = domains[driver]
                    elif driver in opened:
                        label = None
                    else:
                        pending.append(driver)
                        continue
                if label and label != "none":
                    votes[label] += 1
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if not votes:
                domains[name] = "none"
                continue
            order = {clock: index for index, clock in enumerate(clock_order)}
            ranked = sorted(votes, key=lambda clock: (-votes[clock], order.get(clock, len(order))))
            domains[name] = ranked[0]
            if len(votes) > 1:
                mixed.add(name)
    return domains, sram_sides, mixed


# =============================================================================
# Tables
# =============================================================================

def format_table(header, rows, align=None):
    align = align or ["<"] + [">"] * (len(header) - 1)
    texts = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in texts) for index in range(len(header))]
    lines = []
    for number, row in enumerate(texts):
        lines.append("  ".join(f"{cell:{align[index]}{widths[index]}}"
                               for index, cell in enumerate(row)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def write_table(args, filename, title, notes, header, rows, align=None):
    lines = [f"Run {args.run}: {title}", f"Sign-off output: {args.run_dir}", ""]
    for paragraph in notes:
        lines += textwrap.wrap(paragraph, 84) + [""]
    lines += format_table(header, rows, align)
    with open(os.path.join(args.output, filename), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines) + "\n")


def parts_table(args, figures, instances_total):
    total = figures["power_mw"]
    check_sum("internal, switching and leakage power", figures["internal_power_mw"]
              + figures["switching_power_mw"] + figures["leakage_power_mw"], total)
    check_sum("clock, sequential, combinational, macro and pad power",
              figures["clock_power_mw"] + figures["sequential_power_mw"]
              + figures["combinational_power_mw"] + figures["macro_power_mw"]
              + figures["pad_power_mw"], total)
    check_sum("instances.tsv against power_mw", milliwatts(instances_total), total)
    rows = []
    for split, parts in (("kind", ["internal", "switching", "leakage"]),
                         ("group", ["clock", "sequential", "combinational", "macro", "pad"])):
        for part in parts:
            value = figures[f"{part}_power_mw"]
            rows.append([split, part, f"{value:.4f}", f"{100 * value / total:.1f}"])
    rows.append(["", "total", f"{total:.4f}", "100.0"])
    write_table(args, "parts.txt", "parts of the sign-off power, mW, from report.json",
                [f"The kinds and the groups each add up to power_mw within {TOLERANCE:.0%}, and "
                 f"the instances in instances.tsv to {milliwatts(instances_total):.4f} mW."],
                ["split", "part", "mW", "%"], rows)


def class_table(args, filename, title, notes, order, shares, instances, rows):
    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    present = set()
    for name, power in instances.items():
        column = rows[name]["column"]
        present.add(column)
        for key, fraction in shares(name):
            sums[key][column] += fraction * power["total"]
            counts[key] += 1
    columns = [column for column in COLUMNS if column in present]
    keys = [key for key in order if key in sums] + sorted(set(sums) - set(order))
    table = [[key, counts[key]] + [mw(sums[key][column]) for column in columns]
             + [mw(sum(sums[key].values()))] for key in keys]
    total = sum(sum(sums[key].values()) for key in keys)
    table.append(["total", sum(counts.values())]
                 + [mw(sum(sums[key][column] for key in keys)) for column in columns] + [mw(total)])
    write_table(args, filename, title, notes,
                ["", "cells"] + [COLUMNS[column] for column in columns] + ["total"], table)
    return total


def unit_domain_table(args, instances, units, shares):
    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, power in instances.items():
        for domain, fraction in shares(name):
            sums[units[name]][domain] += fraction * power["total"]
    order = args.units + ["top level"]
    domains = args.clocks + [args.scan_clock, "none"]
    domains += sorted({domain for unit in sums for domain in sums[unit]} - set(domains))
    domains = [domain for domain in domains if any(domain in sums[unit] for unit in order)]
    table = [[unit] + [mw(sums[unit][domain]) for domain in domains]
             + [mw(sum(sums[unit].values()))] for unit in order]
    table.append(["total"] + [mw(sum(sums[unit][domain] for unit in order)) for domain in domains]
                 + [mw(sum(sum(sums[unit].values()) for unit in order))])
    write_table(args, "unit_domains.txt", "power by unit and clock domain, mW, from instances.tsv",
                ["Domains by the rule of the domain table, so the reorder buffer (u_rob) splits "
                 "into its write side (clk_mac) and its read side (clk_core)."],
                [""] + domains + ["total"], table)


def repair_table(args, instances, rows):
    counts = collections.Counter()
    sums = collections.defaultdict(float)
    for name, row in rows.items():
        if row["class"] == "repair":
            counts[row["subclass"]] += 1
            sums[row["subclass"]] += instances[name]["total"]
    table = [[kind, counts[kind], mw(sums[kind])] for kind, _ in REPAIR_KINDS if counts[kind]]
    table.append(["total", sum(counts.values()), mw(sum(sums.values()))])
    write_table(args, "repair.txt", "repair and port buffers by name, mW, from instances.tsv",
                ["Kinds by instance name: rebufferN, splitN, fanoutN, load_slewN, max_lengthN, "
                 "max_capN, wireN and holdN, and port for inputN, outputN, scan_in_buffer_N, "
                 "scan_out_buffer_N and *_port_bufferN."],
                ["kind", "cells", "mW"], table)


def gate_banks(rows, timing):
    """Flops and clock buffers behind each register clock gate."""
    loads = collections.defaultdict(list)
    for instance, pins in timing["pins"].items():
        for pin in pins:
            if pin["direction"] == "input":
                loads[pin["net"]].append((instance, pin))
    banks = {}
    for gate in sorted(name for name, row in rows.items() if row["subclass"] == "register gate"):
        bank = {"flops": [], "buffers": [], "others": []}
        waiting = [pin["net"] for pin in timing["pins"][gate] if pin["direction"] == "output"]
        while waiting:
            for instance, pin in loads[waiting.pop()]:
                if pin["role"] == "register_clock" and timing["cells"][instance]["kind"] == "register":
                    bank["flops"].append(instance)
                elif rows[instance]["class"] == "clock" and rows[instance]["subclass"] == "buffer":
                    bank["buffers"].append(instance)
                    waiting += [output["net"] for output in timing["pins"][instance]
                                if output["direction"] == "output"]
                else:
                    bank["others"].append(f"{instance}/{pin['pin']}")
        banks[gate] = bank
    return banks


def clock_tree_table(args, instances, rows, domains, timing, clock_pins, scan_tree, banks):
    trees = args.clocks + [args.scan_clock]
    nets = collections.defaultdict(set)
    for port in timing["ports"].values():
        for clock in port["clocks"]:
            nets[clock].add(port["net"])
    for name, pins in timing["pins"].items():
        if rows[name]["class"] == "clock":
            for pin in pins:
                if pin["direction"] == "output":
                    for clock in pin["clocks"]:
                        nets[clock].add(pin["net"])
    nets[args.scan_clock] |= scan_tree["nets"]
    capacitance = read_wire_capacitance(args.spef, set().union(*nets.values()))

    # Spare flops that a metal change put to use are sinks like any other.
    flops = collections.Counter()
    other_sinks = collections.Counter()
    for name, pins in timing["pins"].items():
        register = rows[name]["class"] != "sram" and timing["cells"][name]["kind"] == "register"
        for pin in pins:
            if pin["direction"] == "input" and pin["role"] in ("register_clock", "clock"):
                for clock in pin["clocks"]:
                    if register:
                        flops[clock] += 1
                    else:
                        other_sinks[clock] += 1
    other_sinks[args.scan_clock] += len(scan_tree["sinks"])

    behind = {buffer for bank in banks.values() for buffer in bank["buffers"]}
    table = []
    totals = collections.Counter()
    for tree in trees:
        members = [name for name, row in rows.items() if row["class"] == "clock" and domains[name] == tree]
        parts = collections.defaultdict(list)
        for name in members:
            subclass = rows[name]["subclass"]
            if subclass == "buffer":
                parts["gated" if name in behind else "trunk"].append(name)
            else:
                parts["gates" if subclass == "register gate" else "roots"].append(name)
        values = {"nets": len(nets[tree]), "wire_pf": sum(capacitance[net] for net in nets[tree]),
                  "flops": flops[tree], "other": other_sinks[tree],
                  "pin_w": sum(value["clock_pin"] for name, value in clock_pins["registers"].items()
                               if domains[name] == tree)}
        for part in ("trunk", "gates", "gated", "roots"):
            values[part] = len(parts[part])
            values[f"{part}_w"] = sum(instances[name]["total"] for name in parts[part])
        totals.update(values)
        table.append(tree_row(tree, values))
    table.append(tree_row("total", totals))
    clock_cells = sum(power["total"] for name, power in instances.items() if rows[name]["class"] == "clock")
    check_sum("clock tree table against the clock cells",
              milliwatts(sum(totals[f"{part}_w"] for part in ("trunk", "gates", "gated", "roots"))),
              milliwatts(clock_cells))
    covered, pins = clock_pins["pins"]
    write_table(args, "clock_trees.txt", "clock trees in func mode",
                ["Trunk buffers are the tree's buffers, inverters and delay cells ahead of the "
                 "register clock gates, or on branches without one. Gated buffers are those "
                 "behind a register gate. Dividers and muxes are the divider clock gates, counted "
                 "with the clock that they make, and the root clock multiplexers, which sit on "
                 "the clk_core and clk_mac trees and select "
                 f"{args.scan_clock} in test. The {args.scan_clock} row holds the buffers from its "
                 "port to the multiplexer inputs, which are its sinks. The power of every clock "
                 "cell is its whole power in instances.tsv, so it holds the switching power of "
                 "the tree's wires and of the sinks' pin capacitance.",
                 "Wire capacitance is the total (ground and coupling) of the tree's nets, from the "
                 "port to the sink pins, in the typical corner's parasitics "
                 f"({os.path.basename(args.spef)}).",
                 "Flop sinks are the flops' clock pins, spare flops in use included. Other sinks "
                 "are SRAM clock pins, divider and register gate inputs and multiplexer inputs.",
                 "Flop clock-pin power is what remains of the flops' internal power when every "
                 "other pin of each flop is held still at its own duty (open timer, on the run's "
                 f"netlist, parasitics and activity, {covered} of {pins} pins annotated). It "
                 "belongs to the flops of the other tables, not to the clock cells."],
                ["tree", "trunk buffers", "trunk mW", "register gates", "gate mW", "gated buffers",
                 "gated buffer mW", "dividers/muxes", "divider/mux mW", "nets", "wire pF",
                 "flop sinks", "other sinks", "flop clock-pin mW", "total mW"], table)

    roots = [[name, instances[name]["cell"], rows[name]["subclass"], domains[name],
              mw(instances[name]["total"])]
             for name in sorted(rows) if rows[name]["class"] == "clock"
             and rows[name]["subclass"] not in ("buffer", "register gate")]
    write_table(args, "clock_roots.txt", "divider gates and root clock multiplexers, mW", [],
                ["instance", "cell", "kind", "clock", "mW"], roots)


def tree_row(tree, values):
    cells = [values[part] for part in ("trunk", "gates", "gated", "roots")]
    power = [values[f"{part}_w"] for part in ("trunk", "gates", "gated", "roots")]
    return ([tree] + [item for count, watts in zip(cells, power) for item in (count, mw(watts))]
            + [values["nets"], f"{values['wire_pf']:.3f}", values["flops"], values["other"],
               mw(values["pin_w"]), mw(sum(power) + values["pin_w"])])


def register_label(flop):
    return re.sub(r"\[\d+\]$", "", flop.split("$", 1)[0].rsplit("/", 1)[-1])


def bank_table(args, instances, domains, clock_pins, banks, enables, gated):
    table = []
    totals = collections.Counter()
    for gate, bank in sorted(banks.items(), key=lambda item: natural(item[0])):
        pins = clock_pins["gates"].get(gate)
        passed = f"{100.0 * pins[1] / pins[0]:.3f}" if pins and pins[0] else "-"
        enable = f"{100.0 * enables[gate]:.3f}" if gate in enables else "-"
        values = {"flops": len(bank["flops"]), "gate_w": instances[gate]["total"],
                  "buffers": len(bank["buffers"]),
                  "buffer_w": sum(instances[name]["total"] for name in bank["buffers"]),
                  "pin_w": sum(clock_pins["registers"][name]["clock_pin"] for name in bank["flops"])}
        totals.update(values)
        labels = list(dict.fromkeys(register_label(flop) for flop in bank["flops"]))
        table.append([gate_unit(gate), gate, domains[gate], values["flops"], enable, passed,
                      mw(values["gate_w"]), values["buffers"], mw(values["buffer_w"]),
                      mw(values["pin_w"]), mw(values["gate_w"] + values["buffer_w"] + values["pin_w"]),
                      " ".join(labels[:4]) + (f" +{len(labels) - 4}" if len(labels) > 4 else "")])
    table.append(["total", "", "", totals["flops"], "", "", mw(totals["gate_w"]), totals["buffers"],
                  mw(totals["buffer_w"]), mw(totals["pin_w"]),
                  mw(totals["gate_w"] + totals["buffer_w"] + totals["pin_w"]), ""])
    if not args.registers:
        source = "No activity was given, so the enable column is empty."
    elif gated:
        source = ("The enable share is that of the workload's activity on the RTL, in which a gated "
                  "register is counted on its free clock with the gate's enable as its load (the "
                  "largest share of the registers behind the gate).")
    else:
        source = ("The activity holds no register gates, so the enable share is the largest load "
                  "share of the registers behind the gate, or their share of new values where "
                  "they load on every edge.")
    write_table(args, "gated_banks.txt", "register clock gates and their banks, mW",
                ["Each register clock gate with the flops whose clock pin it reaches through clock "
                 "buffers alone. " + source + " Passed is the toggle rate at the gate's output over "
                 "that at its clock input in sign-off's own activity, so the share of the edges "
                 "that reached the flops in the power check.",
                 "Gate and buffer power is the cells' whole power in instances.tsv, clock-pin power "
                 "that of the clock tree table."],
                ["unit", "gate", "clock", "flops", "enable %", "passed %", "gate mW", "buffers",
                 "buffer mW", "clock-pin mW", "total mW", "registers"], table,
                ["<", "<", "<", ">", ">", ">", ">", ">", ">", ">", ">", "<"])


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_estimate(path):
    header = ["gate", "unit", "change", "clock", "flops", "share", "source", "low_mw", "high_mw",
              "registers"]
    gates = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != header:
            raise InputError(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                gates[fields[0]] = {"low": float(fields[7]), "high": float(fields[8]),
                                    "flops": int(fields[4])}
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read: {line.strip()[:80]}")
    return gates


def base_flop_power(args):
    """Clock-pin and leaf-buffer power of every flop of the base's run, by
    its RTL name. A leaf buffer's power is shared among the loads of its net."""
    timing = read_timing(os.path.join(args.base_tables, "timing.tsv"))
    clock_pins = read_clock_pins(os.path.join(args.base_tables, "clock_pins.tsv"))
    instances = read_instances(os.path.join(args.base_run_dir, "power", "instances.tsv"))
    drivers = {}
    loads = collections.Counter()
    for instance, pins in timing["pins"].items():
        for pin in pins:
            if pin["direction"] == "output":
                drivers[pin["net"]] = instance
            else:
                loads[pin["net"]] += 1
    flops = {}
    for name, value in clock_pins["registers"].items():
        leaf = 0.0
        for pin in timing["pins"].get(name, []):
            driver = drivers.get(pin["net"]) if pin["role"] == "register_clock" else None
            if driver and timing["cells"][driver]["kind"] in ("buffer", "inverter"):
                leaf = instances[driver]["total"] / loads[pin["net"]]
        flops[name.split("$", 1)[0]] = (value["clock_pin"], leaf)
    return flops


def savings_table(args, instances, clock_pins, banks, estimate):
    by_change = collections.defaultdict(list)
    for gate in banks:
        by_change[plan_change(gate_unit(gate))].append(gate)
    if estimate is not None and set(estimate) != set(banks):
        extra = sorted(set(estimate) ^ set(banks))
        raise InputError(f"the estimate and the layout differ in {len(extra)} register gates, "
                         f"e.g. {extra[0]}")

    unmatched = 0
    base = {}
    if banks:
        if os.path.realpath(args.base_run_dir) == os.path.realpath(args.run_dir):
            raise InputError("the layout has register clock gates and the base is its own run; "
                             "name the base's tables and sign-off output")
        base = base_flop_power(args)

    table = []
    totals = collections.Counter()
    for change in list(CHANGE_NAMES) + ([None] if None in by_change else []):
        values = collections.Counter()
        for gate in by_change.get(change, []):
            bank = banks[gate]
            values["gates"] += 1
            values["flops"] += len(bank["flops"])
            for flop in bank["flops"]:
                pin, leaf = base.get(flop.split("$", 1)[0], (0.0, 0.0))
                unmatched += flop.split("$", 1)[0] not in base
                values["base_w"] += pin + leaf
                values["new_w"] += clock_pins["registers"][flop]["clock_pin"]
            values["new_w"] += instances[gate]["total"]
            values["new_w"] += sum(instances[name]["total"] for name in bank["buffers"])
            if estimate is not None:
                values["low"] += estimate[gate]["low"]
                values["high"] += estimate[gate]["high"]
        totals.update(values)
        table.append(saving_row(str(change or "none"), CHANGE_NAMES.get(change, "outside the plan"),
                                values, estimate is not None))
    table.append(saving_row("total", "", totals, estimate is not None))

    gate_power = sum(instances[gate]["total"] + sum(instances[name]["total"] for name in bank["buffers"])
                     for gate, bank in banks.items())
    pin_power = sum(clock_pins["registers"][flop]["clock_pin"] for bank in banks.values()
                    for flop in bank["flops"])
    check_sum("savings table against the gated banks", milliwatts(totals["new_w"]),
              milliwatts(gate_power + pin_power))
    notes = ["Each plan change with the register clock gates of its units (1 the playout but "
             "its sample FIFO, 2 the FIFO's entries, 3 the reorder buffer, 4 the predictor, 5 the "
             "ingress, 6 the resampler, register port and loop). Base is the power of the gated "
             "flops' clock pins and of their leaf buffers in the base's run, each leaf buffer "
             "shared among the loads of its net, with flops matched by RTL name. Gated is this "
             "run's power of the same flops' clock pins, their gates and the buffers behind the "
             "gates. The measured saving is base less gated."]
    if estimate is not None:
        notes.append("Low and high are the estimate of make power-plan-gates for the same gates. "
                     "The high figure counts the leaf buffers as the measured saving does, so the "
                     "difference is taken to it, and a difference over "
                     f"{ESTIMATE_TOLERANCE:.0%} of it is flagged.")
    else:
        notes.append("No estimate was given (make power-plan-gates writes it).")
    if not banks:
        notes.append("The layout holds no register clock gate.")
    if unmatched:
        notes.append(f"{unmatched} gated flops have no flop of the same name in the base and "
                     "count as 0 there.")
    write_table(args, "savings.txt", "register clock-gate savings by plan change, mW", notes,
                ["change", "units", "gates", "flops", "base mW", "gated mW", "saving mW", "low",
                 "high", "difference", "flag"], table,
                ["<", "<", ">", ">", ">", ">", ">", ">", ">", ">", "<"])


def saving_row(change, units, values, estimated):
    saving = values["base_w"] - values["new_w"]
    row = [change, units, values["gates"], values["flops"], mw(values["base_w"]), mw(values["new_w"]),
           mw(saving)]
    if not estimated:
        return row + ["-", "-", "-", ""]
    difference = milliwatts(saving) - values["high"]
    flag = "over 1/4" if abs(difference) > ESTIMATE_TOLERANCE * abs(values["high"]) else ""
    return row + [f"{values['low']:.4f}", f"{values['high']:.4f}", f"{difference:.4f}", flag]


def sizing_table(args, instances, rows, timing, worst, signoff_worst):
    drives = read_library_drives(args.liberty)
    groups = collections.defaultdict(lambda: {"count": 0, "area": 0.0, "power": 0.0,
                                              "slack": None, "margin": 0})
    for name, row in rows.items():
        if row["class"] not in ("register", "logic", "repair", "clock"):
            continue
        cell = instances[name]["cell"]
        match = re.fullmatch(r"(\w+?)_(\d+)", cell)
        if not match or match.group(1) not in drives:
            continue
        function, drive = match.group(1), int(match.group(2))
        smallest = min(drives[function])
        if drive <= smallest:
            continue
        use = "clock tree" if row["class"] == "clock" else "data"
        group = groups[(cell, f"{function}_{smallest}", use)]
        group["count"] += 1
        group["area"] += timing["cells"][name]["area"]
        group["power"] += instances[name]["total"]
        slack = timing["cells"][name]["slack"] if use == "data" else None
        if slack is not None:
            group["slack"] = slack if group["slack"] is None else min(group["slack"], slack)
            group["margin"] += slack >= args.slack_margin
    table = []
    for (cell, smallest, use), group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        slack = "-" if group["slack"] is None else f"{group['slack']:.3f}"
        table.append([cell, smallest, use, group["count"], f"{group['area']:.1f}",
                      mw(group["power"]), slack, group["margin"] if use == "data" else "-"])
    table.append(["total", "", "", sum(group["count"] for group in groups.values()),
                  f"{sum(group['area'] for group in groups.values()):.1f}",
                  mw(sum(group["power"] for group in groups.values())), "",
                  sum(group["margin"] for group in groups.values())])
    write_table(args, "sizing.txt", "cells above the smallest drive of their function",
                ["The smallest drive is the library's for the same function. Area is Liberty's "
                 "and power the cells' total in instances.tsv. Slack is the worst setup slack of "
                 "the paths through any pin but a clock pin, in a timing session read as sign-off "
                 "reads func mode at the slow corner (func constraints, slow libraries and "
                 f"parasitics). Its worst slack is {worst:.4f} ns, sign-off's "
                 f"{signoff_worst:.4f} ns. Clock tree cells lie on no such path. The last "
                 f"column counts the cells with at least {args.slack_margin:.1f} ns of setup slack."],
                ["cell", "smallest", "use", "cells", "area um2", "mW", "worst slack ns",
                 f">= {args.slack_margin:.1f} ns"], table)


def sram_table(args, instances, rows, clock_pins, sram_sides):
    table = []
    totals = collections.defaultdict(float)
    for name in sorted(name for name, row in rows.items() if row["class"] == "sram"):
        power = instances[name]
        ports = "  ".join(f"{side} {sram_sides[name].get(side, '-')} {milliwatts(value):.4f}"
                          for side, value in sorted(clock_pins["srams"].get(name, {}).items()))
        for key in ("internal", "switching", "leakage", "total"):
            totals[key] += power[key]
        table.append([name, power["cell"], mw(power["internal"]), mw(power["switching"]),
                      f"{milliwatts(power['leakage']):.6f}", mw(power["total"]), ports])
    table.append(["total", "", mw(totals["internal"]), mw(totals["switching"]),
                  f"{milliwatts(totals['leakage']):.6f}", mw(totals["total"]), ""])
    write_table(args, "srams.txt", "SRAM power by instance, mW, from instances.tsv",
                ["Each port with its clock and the power that its pins add, as in the domain "
                 "table. The rest of an instance's power is its leakage."],
                ["instance", "cell", "internal", "switching", "leakage", "total", "ports"],
                table, ["<", "<", ">", ">", ">", ">", "<"])


# =============================================================================
# Run
# =============================================================================

def run(args):
    os.makedirs(args.output, exist_ok=True)
    figures = read_report(os.path.join(args.run_dir, "report.json"))
    instances = read_instances(os.path.join(args.run_dir, "power", "instances.tsv"))
    instances_total = sum(power["total"] for power in instances.values())
    parts_table(args, figures, instances_total)

    # The timing session, the layout and the run must hold the same cells,
    # and the sessions must see what sign-off saw.
    timing = read_timing(args.timing)
    clock_pins = read_clock_pins(args.clock_pins)
    for label, names in (("the timing session", set(timing["cells"])),
                         ("the DEF", read_def_components(args.def_file))):
        extra = sorted(names - instances.keys())
        missing = sorted(instances.keys() - names)
        if extra or missing:
            raise InputError(f"{label} and instances.tsv differ in {len(extra) + len(missing)} "
                             f"instances, e.g. {(extra + missing)[0]}")
    check_sum("power of the clock-pin session against instances.tsv",
              milliwatts(clock_pins["total"]), milliwatts(instances_total))
    pin_power = sum(value["clock_pin"] for value in clock_pins["registers"].values())
    internal = sum(value["internal"] for value in clock_pins["registers"].values())
    if pin_power > (1 + TOLERANCE) * internal:
        raise InputError(f"flop clock pins {milliwatts(pin_power):.4f} mW, more than the flops' "
                         f"internal power {milliwatts(internal):.4f} mW")
    slack_figure = f"setup_slack_{args.slack_corner}_ns"
    if not isinstance(figures.get(slack_figure), (int, float)):
        raise InputError(f"report.json has no {slack_figure}")
    if abs(timing["worst"] - figures[slack_figure]) > SLACK_TOLERANCE_NS:
        raise InputError(f"worst setup slack {timing['worst']:.4f} ns against sign-off's "
                         f"{figures[slack_figure]:.4f} ns: the timing session is not sign-off's")

    scan_tree = trace_scan_clock(timing, args.scan_clock)
    rows = classify(instances, timing, set(args.macros), scan_tree)
    domains, sram_sides, mixed = assign_domains(rows, timing, args.clocks, args.scan_clock)

    # Sign-off's groups, spare flops counting as sequential
    class_power = collections.defaultdict(float)
    for name, power in instances.items():
        class_power[rows[name]["class"]] += power["total"]
    for kind, figure, extra in (("clock", "clock_power_mw", 0.0),
                                ("sram", "macro_power_mw", 0.0),
                                ("register", "sequential_power_mw", class_power["spare"])):
        mine = milliwatts(class_power[kind] + extra)
        if abs(mine - figures[figure]) > TOLERANCE * figures["power_mw"]:
            raise InputError(f"{kind} cells sum to {mine:.4f} mW against sign-off's "
                             f"{figure} {figures[figure]:.4f}")

    units = {}
    for name in instances:
        head = name.split("/", 1)[0]
        units[name] = head if "/" in name and head in args.units else "top level"
    total = class_table(
        args, "units.txt", "power by unit and class, mW, from instances.tsv",
        ["Units by instance name prefix. The top level holds the cells that the layout "
         "added (clock, repair, port, spare, tie and fill cells) and its own few gates.",
         CLASS_NOTE,
         "The flops, SRAM and clock columns match sign-off's sequential (with spare flops), "
         f"macro and clock groups within {TOLERANCE:.0%} of the total."],
        args.units + ["top level"], lambda name: [(units[name], 1.0)], instances, rows)
    check_sum("unit table against power_mw", milliwatts(total), figures["power_mw"])

    def shares(name):
        if rows[name]["class"] != "sram":
            return [(domains[name], 1.0)]
        sides = clock_pins["srams"].get(name, {})
        if not sides or not instances[name]["total"]:
            raise InputError(f"no port power measured for {name}")
        split = [(sram_sides[name][side], value / instances[name]["total"])
                 for side, value in sorted(sides.items())]
        rest = 1.0 - sum(fraction for _, fraction in split)
        split[-1] = (split[-1][0], split[-1][1] + rest)
        return split

    mixed_power = sum(instances[name]["total"] for name in mixed)
    total = class_table(
        args, "domains.txt", "power by clock domain and class, mW, from instances.tsv",
        ["A flop belongs to the clock that reaches its clock pin in the timing session "
         "(func constraints), and a cell that drives a clock net to the clock on its output, "
         "so a divider gate counts with the clock that it makes. The scan_clk buffers carry "
         f"no clock in func and count under {args.scan_clock}.",
         "Logic, repair and port buffers take the clock that most of their inputs carry. An "
         "input carries the clock of the flop, SRAM port or input port (by its input delay) "
         "that drives it, or that of the logic cell that drives it. A tie goes to the clock "
         f"listed first ({', '.join(args.clocks)}). {len(mixed)} cells "
         f"({milliwatts(mixed_power):.4f} mW) have inputs of more than one clock.",
         "An SRAM is split by port. Each port's share is the power that its pins add, found "
         "by holding them still, and the rest (leakage) goes with the last port, B, the read "
         "port of the two-port SRAMs, so these count once under each of their clocks.",
         "Unused spare cells, tie, fill and antenna cells, and logic that no clock reaches are "
         "under none. The classes are those of the unit table."],
        args.clocks + [args.scan_clock, "none"], shares, instances, rows)
    check_sum("domain table against power_mw", milliwatts(total), figures["power_mw"])

    unit_domain_table(args, instances, units, shares)
    repair_table(args, instances, rows)
    banks = gate_banks(rows, timing)
    for gate, bank in banks.items():
        if not bank["flops"]:
            raise InputError(f"register clock gate {gate} reaches no flop"
                             + (f", only {bank['others'][0]}" if bank["others"] else ""))
    clock_tree_table(args, instances, rows, domains, timing, clock_pins, scan_tree, banks)
    sizing_table(args, instances, rows, timing, timing["worst"], figures[slack_figure])
    sram_table(args, instances, rows, clock_pins, sram_sides)

    enables = {}
    gated = False
    if args.registers and banks:
        gates = [{"name": gate, "flops": bank["flops"], "clock": domains[gate]}
                 for gate, bank in banks.items()]
        try:
            registers, gated = read_registers(args.registers)
            enable_shares(gates, registers, gated, args.registers)
        except EstimateError as error:
            raise InputError(str(error))
        enables = {gate["name"]: gate["share"] for gate in gates}
    bank_table(args, instances, domains, clock_pins, banks, enables, args.registers and gated)
    savings_table(args, instances, clock_pins, banks,
                  read_estimate(args.estimate) if args.estimate else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--clock-pins", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan-clock", default="scan_clk")
    parser.add_argument("--slack-corner", default="func_slow_1p08V_125C")
    parser.add_argument("--slack-margin", type=float, default=1.0)
    parser.add_argument("--base-tables", required=True)
    parser.add_argument("--base-run-dir", required=True)
    parser.add_argument("--registers")
    parser.add_argument("--estimate")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        run(args)
    except (InputError, OSError) as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
