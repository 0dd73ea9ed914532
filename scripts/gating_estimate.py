#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gating_estimate.py  Register clock-gate savings from measured power
# -----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
import textwrap
from collections import defaultdict

TREES = {"core": "clk_core", "mac": "clk_mac", "div2": "clk_div2", "div4": "clk_div4"}
RATES = {"clk_core": 120.0, "clk_mac": 125.0, "clk_div2": 60.0, "clk_div4": 30.0}

# Plan changes by the unit that holds the gate, first match
CHANGES = [
    ("u_playout/u_sample_fifo", 2),
    ("u_playout", 1),
    ("u_rob", 3),
    ("u_conceal", 4),
    ("u_ingress", 5),
    ("u_resampler", 6),
    ("u_regs", 6),
    ("u_recovery", 6),
]
CHANGE_NAMES = {
    1: "playout registers",
    2: "sample FIFO entries",
    3: "reorder buffer",
    4: "predictor",
    5: "ingress",
    6: "resampler, register port, loop",
}


class EstimateError(Exception):
    pass


def fail(message):
    raise EstimateError(message)


def plan_change(unit):
    for prefix, change in CHANGES:
        if unit == prefix or unit.startswith(prefix + "/"):
            return change
    return None


def read_table(path, first_column):
    """Rows of a whitespace table whose first field is one of first_column."""
    rows = {}
    header = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "tree" or fields[0] == "instance":
            header = fields
            continue
        if header and fields[0] in first_column:
            rows[fields[0]] = fields
    return header, rows


def clock_tree_figures(path):
    header, rows = read_table(path, TREES.values())
    if not header or set(rows) != set(TREES.values()):
        fail(f"{path}: no clock tree table with the rows {', '.join(TREES.values())}")
    figures = {}
    for clock, fields in rows.items():
        # Counted from the end, since a table of a layout with register gates
        # has more columns ahead of these.
        try:
            figures[clock] = {"sinks": int(fields[-4]), "pin_mw": float(fields[-2])}
        except (IndexError, ValueError):
            fail(f"{path}: unread row for {clock}")
        if figures[clock]["sinks"] <= 0:
            fail(f"{path}: {clock} has no flop sinks")
    return figures


def clock_roots(path):
    """Divider gates and root multiplexers by instance, with the clock that each drives."""
    roots = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[2] in ("gate", "mux"):
            roots[fields[0]] = {"kind": fields[2], "clock": fields[3], "mw": float(fields[4])}
    if not roots:
        fail(f"{path}: no divider gate or root multiplexer")
    return roots


def divider_gate_power(roots, path):
    """Power of the clk_div2 divider gate, whose clock input runs at clk_core's rate."""
    for root in roots.values():
        if root["kind"] == "gate" and root["clock"] == "clk_div2":
            return root["mw"]
    fail(f"{path}: no divider gate of clk_div2")


def def_nets(path):
    """Each net of the DEF's NETS section with its (instance, pin) pairs."""
    text = open(path).read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        fail(f"{path}: no NETS section")
    for statement in text[start.end():end.start()].split(";"):
        match = re.match(r"-\s+(\S+)", statement.strip())
        if match:
            connections = re.split(r"\s\+\s", statement, 1)[0]
            pins = [(inst.replace("\\", ""), pin)
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            yield match.group(1), pins


def tree_buffer_power(instances_path, def_path, chains_path, buffer_cell):
    """Power of the leaf clock buffers of each tree, from the nets that they
    drive, and samples of buffer_cell driving flop clock pins alone."""
    tree_of_flop = {}
    for line in open(chains_path):
        fields = line.split()
        if len(fields) == 4 and fields[0].isdigit():
            tree_of_flop[fields[3]] = TREES.get(fields[2])
    if not tree_of_flop:
        fail(f"{chains_path}: no flops in the chain table")

    instances = {}
    with open(instances_path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        next(reader)
        for row in reader:
            if len(row) != 6:
                fail(f"{instances_path}: unread line {row}")
            instances[row[0].replace("\\", "")] = (row[1], float(row[5]) * 1000.0)

    # Leaf nets by the flops that they reach
    tree_of_leaf = {}
    samples = []
    for net, pins in def_nets(def_path):
        if net.startswith("clknet_leaf_"):
            for inst, pin in pins:
                if pin == "CLK" and inst in tree_of_flop:
                    tree_of_leaf[net] = tree_of_flop[inst]
                    break
        drivers = [inst for inst, pin in pins if pin == "X" and instances.get(inst, ("",))[0] == buffer_cell]
        sinks = [inst for inst, pin in pins if pin != "X"]
        trees = {tree_of_flop.get(inst) for inst, pin in pins if pin == "CLK"}
        if (len(drivers) == 1 and sinks and len(trees) == 1 and None not in trees
                and all(pin == "CLK" for inst, pin in pins if pin != "X")):
            samples.append((trees.pop(), instances[drivers[0]][1], len(sinks)))
    if not tree_of_leaf:
        fail(f"{def_path}: no leaf clock net reaches a chained flop")
    if not samples:
        fail(f"{def_path}: no {buffer_cell} drives flop clock pins alone")

    power = defaultdict(float)
    counted = 0
    for name, (cell, total) in instances.items():
        if not name.startswith("clkbuf_leaf_"):
            continue
        tree = tree_of_leaf.get("clknet_leaf_" + name[len("clkbuf_leaf_"):])
        if tree is None:
            continue
        power[tree] += total
        counted += 1
    if not counted:
        fail(f"{instances_path}: no leaf buffer found on a traced leaf net")
    return power, samples


def per_sink_figures(args):
    trees = clock_tree_figures(args.clock_trees)
    roots = clock_roots(args.clock_roots)
    leaf, samples = tree_buffer_power(args.instances, args.def_file, args.chains, args.gate_buffer)
    gate_at_core = divider_gate_power(roots, args.clock_roots)
    figures = {
        "flop": {clock: trees[clock]["pin_mw"] / trees[clock]["sinks"] * 1000.0 for clock in trees},
        "leaf": {clock: leaf.get(clock, 0.0) / trees[clock]["sinks"] * 1000.0 for clock in trees},
        "gate": {clock: gate_at_core * 1000.0 * RATES[clock] / RATES["clk_core"] for clock in trees},
        "roots": roots,
    }

    # Every sample is brought to clk_core's rate, since the trees of the
    # divided clocks hold few buffers of this size.
    at_core = [power * RATES["clk_core"] / RATES[tree] for tree, power, _ in samples]
    mean = sum(at_core) / len(at_core) * 1000.0
    figures["buffer"] = {clock: mean * RATES[clock] / RATES["clk_core"] for clock in trees}
    figures["buffer_samples"] = len(samples)
    figures["buffer_sinks"] = sum(sinks for _, _, sinks in samples) / len(samples)
    return figures


# =============================================================================
# Netlist
# =============================================================================

def read_liberty(paths):
    """Flops with their clock pin, clock gates with their pins, and buffers
    and inverters with their input and output, by cell name."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        for line in open(path):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match and depth == 1:
                cell = cells.setdefault(match.group(1), {"pins": {}, "ff": False, "gate": False})
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match and cell is not None and depth == 2:
                pin = cell["pins"].setdefault(match.group(1), {})
            if cell is not None and depth == 2 and re.match(r"(ff|latch)\s*\(", text):
                cell["ff"] = cell["ff"] or text.startswith("ff")
            if cell is not None and text.startswith("clock_gating_integrated_cell"):
                cell["gate"] = True
            if pin is not None and depth == 3:
                match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match:
                    pin[match.group(1)] = match.group(2).strip()
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    if not cells:
        fail(f"no cells in {' '.join(paths)}")

    roles = {}
    for name, cell in cells.items():
        inputs = [pin for pin, fields in cell["pins"].items() if fields.get("direction") == "input"]
        outputs = [pin for pin, fields in cell["pins"].items() if fields.get("direction") == "output"]
        clocks = [pin for pin in inputs if cell["pins"][pin].get("clock") == "true"]
        roles[name] = {"kind": "other", "outputs": outputs}
        if cell["gate"]:
            pick = lambda flag: [pin for pin, fields in cell["pins"].items() if fields.get(flag) == "true"]
            if len(pick("clock_gate_clock_pin")) == 1 and len(pick("clock_gate_out_pin")) == 1:
                roles[name].update(kind="gate", clock=pick("clock_gate_clock_pin")[0],
                                   out=pick("clock_gate_out_pin")[0])
        elif cell["ff"] and len(clocks) == 1:
            roles[name].update(kind="flop", clock=clocks[0])
        elif len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]].get("function", "").replace(" ", "")
            if function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"(!{inputs[0]})"):
                roles[name].update(kind="buffer", input=inputs[0], out=outputs[0])
    return roles


KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)")


def read_netlist(path):
    """Instances of a flat netlist: cell and the net on each pin."""
    instances = {}
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: net.replace("\\", "").strip() for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def trace_gates(netlist, roles, roots, path):
    """Register clock gates with their clock and the flops whose clock pin is
    reached from the gate's output through buffers and inverters alone."""
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        outputs = roles.get(cell, {}).get("outputs", [])
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def clock_of(net):
        for _ in range(100):
            driver = drivers.get(net)
            if driver is None:
                return net if net in RATES else None
            if driver in roots:
                return roots[driver]["clock"]
            cell, pins = netlist[driver]
            if roles[cell]["kind"] != "buffer":
                return None
            net = pins.get(roles[cell]["input"], "")
        return None

    gates = []
    for name, (cell, pins) in sorted(netlist.items()):
        role = roles.get(cell)
        if not role or role["kind"] != "gate" or name in roots:
            continue
        clock = clock_of(pins.get(role["clock"], ""))
        if clock is None:
            fail(f"{path}: clock input of register clock gate {name} is not reached from a clock root")
        flops, others = [], []
        waiting = [pins.get(role["out"], "")]
        seen = set(waiting)
        while waiting:
            for load, pin in loads.get(waiting.pop(), []):
                load_role = roles.get(netlist[load][0], {})
                if load_role.get("kind") == "flop" and pin == load_role["clock"]:
                    flops.append(load)
                elif load_role.get("kind") == "buffer":
                    net = netlist[load][1].get(load_role["out"], "")
                    if net and net not in seen:
                        seen.add(net)
                        waiting.append(net)
                else:
                    others.append(f"{load}/{pin}")
        if not flops:
            fail(f"{path}: register clock gate {name} drives no flop"
                 + (f" (its output reaches {others[0]})" if others else ""))
        gates.append({"name": name, "clock": clock, "flops": sorted(flops), "unit": gate_unit(name)})
    return gates


def gate_unit(name):
    parts = name.split("/")
    return "/".join(parts[:-2] if parts[-1] == "u_cell" and len(parts) > 2 else parts[:-1])


# =============================================================================
# Register activity
# =============================================================================

def read_registers(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        gated = "gate" in (reader.fieldnames or [])
        for row in reader:
            try:
                entry = {"clock": row["clock"], "bits": int(row["bits"]), "edges": int(row["edges"]),
                         "loads": int(row["loads"]), "changes": int(row["changes"]),
                         "gate": (row.get("gate") or "").strip()}
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unread row {row}")
            if entry["edges"] <= 0:
                fail(f"{path}: {row['unit']}/{row['register']} has no clock edges")
            rows[(row["unit"], row["register"])] = entry
    if not rows:
        fail(f"{path}: no registers")
    return rows, gated


def register_of(flop, registers):
    """The row of registers that holds a netlist flop (unit/name[index]$_DFF...)."""
    base = flop.split("$", 1)[0]
    unit, _, leaf = base.rpartition("/")
    labels = [leaf]
    while re.search(r"\[[^\]]*\]$", labels[-1]):
        labels.append(re.sub(r"\[[^\]]*\]$", "", labels[-1]))
    for label in labels:
        if (unit, label) in registers:
            return (unit, label)
    return None


def share_of(entry):
    """Share of the clock's edges that the register needs, by the plan's rule:
    its loads, or where it loads on every edge, its changes."""
    if entry["loads"] < entry["edges"]:
        return entry["loads"] / entry["edges"], "load"
    return entry["changes"] / entry["edges"], "new enable"


def gate_key(name):
    return name.replace(".", "/")


def enable_shares(gates, registers, gated, path):
    """Each gate's share of its clock's edges with the enable high, and the
    registers behind it. An activity of the gated RTL gives it directly."""
    by_gate = defaultdict(list)
    if gated:
        for key, entry in registers.items():
            if entry["gate"]:
                by_gate[gate_key(entry["gate"])].append(key)
    for gate in gates:
        names = {}
        for flop in gate["flops"]:
            key = register_of(flop, registers)
            if key:
                names[key] = names.get(key, 0) + 1
        gate["registers"] = names
        gate["unmatched"] = len(gate["flops"]) - sum(names.values())

        if gated:
            parent = gate["name"].rsplit("/", 1)[0]
            keys = by_gate.get(gate_key(gate["name"])) or by_gate.get(gate_key(parent))
            if not keys:
                fail(f"{path}: no register lies behind register clock gate {gate['name']}, "
                     f"so the activity is not that of the netlist's RTL")
            gate["share"] = max(registers[key]["loads"] / registers[key]["edges"] for key in keys)
            gate["source"] = "enable"
            sources = keys
        else:
            if not names:
                fail(f"{path}: no flop of register clock gate {gate['name']} is a register of the "
                     f"activity (first {gate['flops'][0]})")
            shares = [share_of(registers[key]) for key in names]
            gate["share"] = max(share for share, _ in shares)
            gate["source"] = "new enable" if any(kind == "new enable" for _, kind in shares) else "load"
            sources = names
        for key in sources:
            if registers[key]["clock"] != gate["clock"]:
                fail(f"{path}: {key[0]}/{key[1]} is on {registers[key]['clock']} in the activity "
                     f"and behind {gate['name']} on {gate['clock']} in the netlist")


# =============================================================================
# Estimates
# =============================================================================

def plan(args, figures):
    per_flop, per_leaf, per_gate = figures["flop"], figures["leaf"], figures["gate"]
    candidates = []
    with open(args.registers) as handle:
        for row in csv.DictReader(handle):
            try:
                bits, edges = int(row["bits"]), int(row["edges"])
                loads, changes = int(row["loads"]), int(row["changes"])
            except (KeyError, ValueError):
                fail(f"{args.registers}: unread row {row}")
            clock = row["clock"]
            if clock not in per_flop:
                fail(f"{args.registers}: {row['unit']}/{row['register']} on unknown clock {clock}")
            if edges <= 0:
                fail(f"{args.registers}: {row['unit']}/{row['register']} has no clock edges")
            if bits < args.min_bits:
                continue

            # A register that loads on every edge needs a new enable, taken
            # here to be true only on the edges where its value changes.
            if loads < edges:
                kind, share = "enable", loads / edges
            else:
                kind, share = "new enable", changes / edges
            if share > 0.5:
                continue
            saving = bits * per_flop[clock] * (1.0 - share) - per_gate[clock]
            tree_saving = bits * per_leaf[clock] * (1.0 - share)
            if saving <= 0.0:
                continue
            candidates.append((row["unit"], row["register"], clock, bits, kind, share,
                               saving / 1000.0, (saving + tree_saving) / 1000.0))

    if not candidates:
        fail("no register bank qualifies")

    with open(args.output, "w") as out:
        out.write(f"Run {args.run}: register clock-gate savings, estimate, mW\n\n")
        out.write("Each bank of at least %d bits gets one gate on the enable under which it\n"
                  "loads, or on a new enable where it loads on every edge, taken to be true\n"
                  "only when its value changes. A gated flop saves its clock-pin power on the\n"
                  "edges with the enable low. The low figure takes that less the gate's own\n"
                  "power, the high figure adds the leaf clock buffers' power per sink.\n\n"
                  % args.min_bits)
        out.write("Per sink and per gate, uW:\n")
        for clock in per_flop:
            out.write("  %-9s flop clock pin %6.3f  leaf buffer %6.3f  gate %6.3f\n"
                      % (clock, per_flop[clock], per_leaf[clock], per_gate[clock]))
        out.write("\n%-24s %-22s %-9s %5s %-10s %7s %8s %8s\n"
                  % ("unit", "register", "clock", "bits", "enable", "on %", "low", "high"))
        totals = defaultdict(lambda: [0, 0, 0.0, 0.0])
        for unit, register, clock, bits, kind, share, low, high in sorted(
                candidates, key=lambda item: -item[6]):
            out.write("%-24s %-22s %-9s %5d %-10s %7.3f %8.4f %8.4f\n"
                      % (unit, register, clock, bits, kind, share * 100.0, low, high))
            for key in (unit, "total", kind):
                entry = totals[key]
                entry[0] += 1
                entry[1] += bits
                entry[2] += low
                entry[3] += high
        out.write("\n%-34s %6s %6s %8s %8s\n" % ("sum", "gates", "flops", "low", "high"))
        for key in sorted(totals, key=lambda name: (name == "total", -totals[name][2])):
            gates, bits, low, high = totals[key]
            out.write("%-34s %6d %6d %8.3f %8.3f\n" % (key, gates, bits, low, high))

    total = totals["total"]
    print(f"{args.output}: {total[0]} gates on {total[1]} flops, {total[2]:.2f} to {total[3]:.2f} mW")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def format_rows(header, rows):
    texts = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in texts) for index in range(len(header))]
    numeric = [all(re.fullmatch(r"-?[\d.]*", row[index]) for row in texts[1:])
               for index in range(len(header))]
    lines = []
    for number, row in enumerate(texts):
        lines.append("  ".join(f"{cell:{'>' if numeric[index] else '<'}{widths[index]}}"
                               for index, cell in enumerate(row)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def built_gates(args, figures):
    roles = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist)
    gates = trace_gates(netlist, roles, figures["roots"], args.netlist)
    registers, gated = read_registers(args.registers)
    enable_shares(gates, registers, gated, args.registers)

    for gate in gates:
        clock, flops = gate["clock"], len(gate["flops"])
        idle = flops * (1.0 - gate["share"])
        low = idle * figures["flop"][clock] - figures["gate"][clock] - figures["buffer"][clock]
        gate["low"] = low / 1000.0
        gate["high"] = (low + idle * figures["leaf"][clock]) / 1000.0
        gate["change"] = plan_change(gate["unit"])
    gates.sort(key=lambda gate: (gate["change"] or 7, natural(gate["name"])))

    sums = {change: [0, 0, 0.0, 0.0] for change in CHANGE_NAMES}
    for gate in gates:
        entry = sums.setdefault(gate["change"], [0, 0, 0.0, 0.0])
        for index, value in enumerate((1, len(gate["flops"]), gate["low"], gate["high"])):
            entry[index] += value
    total = [sum(entry[index] for entry in sums.values()) for index in range(4)]

    with open(os.path.splitext(args.output)[0] + ".tsv", "w") as out:
        out.write("\t".join(["gate", "unit", "change", "clock", "flops", "share", "source",
                             "low_mw", "high_mw", "registers"]) + "\n")
        for gate in gates:
            out.write("\t".join([gate["name"], gate["unit"], str(gate["change"] or "-"), gate["clock"],
                                 str(len(gate["flops"])), f"{gate['share']:.6f}", gate["source"],
                                 f"{gate['low']:.6f}", f"{gate['high']:.6f}",
                                 " ".join(register for _, register in gate["registers"])]) + "\n")

    source = ("the activity's count of the registers behind the gate, which are counted on its "
              "free clock with the gate's enable as their load" if gated else
              "the loads of the registers behind the gate, or their changes for a register that "
              "loads on every edge, since the activity holds no gates")
    notes = [
        "Every register clock gate of the netlist is listed with the flops whose clock pin its "
        "output reaches. A gated flop saves its clock-pin power on the edges with the enable "
        f"low. The low figure takes that less the power of the gate and of one {args.gate_buffer} "
        "behind it, and the high figure adds the leaf clock buffers' power per sink. The "
        "figures per sink are those of the base's tables.",
        "The enable share is the largest share of its clock's edges over the registers behind "
        f"the gate, from {source}.",
        f"The buffer's power is the mean of the base's {figures['buffer_samples']} "
        f"{args.gate_buffer} clock buffers that drive flop clock pins alone "
        f"({figures['buffer_sinks']:.1f} sinks on average), from instances.tsv, each brought to "
        "the clock's rate. It is counted on every edge, while the buffer only switches on the "
        "enabled ones, so it is set high for gates that are rarely on.",
    ]
    lines = [f"Run {args.run}: register clock gates of {args.netlist}, estimate, mW", ""]
    for paragraph in notes:
        lines += textwrap.wrap(paragraph, 84) + [""]
    lines += [
        "Per sink and per gate, uW:",
    ]
    for clock in figures["flop"]:
        lines.append("  %-9s flop clock pin %6.3f  leaf buffer %6.3f  gate %6.3f  gate buffer %6.3f"
                     % (clock, figures["flop"][clock], figures["leaf"][clock], figures["gate"][clock],
                        figures["buffer"][clock]))
    lines.append("")
    rows = [[gate["unit"], gate["name"], gate["clock"], len(gate["flops"]),
             f"{100.0 * gate['share']:.3f}", f"{gate['low']:.4f}", f"{gate['high']:.4f}",
             " ".join(register for _, register in gate["registers"])
             + (f" +{gate['unmatched']}" if gate["unmatched"] else "")]
            for gate in gates]
    lines += format_rows(["unit", "gate", "clock", "flops", "enable %", "low", "high", "registers"],
                         rows)
    lines.append("")
    rows = [[str(change or "none"), CHANGE_NAMES.get(change, "outside the plan"),
             entry[0], entry[1], f"{entry[2]:.3f}", f"{entry[3]:.3f}"]
            for change, entry in sums.items()]
    rows.append(["total", "", total[0], total[1], f"{total[2]:.3f}", f"{total[3]:.3f}"])
    lines += format_rows(["change", "units", "gates", "flops", "low", "high"], rows)
    unmatched = sum(gate["unmatched"] for gate in gates)
    if unmatched:
        lines += ["", f"{unmatched} gated flops match no register of the activity by name (+N in the "
                  "registers column). They count with their gate's share."]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"\n{args.output}: {total[0]} register gates on {total[1]} flops, "
          f"{total[2]:.2f} to {total[3]:.2f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--clock-trees", required=True)
    parser.add_argument("--clock-roots", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--min-bits", type=int, default=8)
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--gate-buffer", default="sg13g2_buf_2")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.netlist and not args.liberty:
        parser.error("--netlist needs --liberty")
    try:
        figures = per_sink_figures(args)
        if args.netlist:
            built_gates(args, figures)
        else:
            plan(args, figures)
    except (EstimateError, OSError) as error:
        sys.exit(f"gating estimate: {error}")


if __name__ == "__main__":
    main()
