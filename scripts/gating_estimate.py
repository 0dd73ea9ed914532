#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gating_estimate.py  Register clock-gate savings from measured power
# -----------------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

TREES = {"core": "clk_core", "mac": "clk_mac", "div2": "clk_div2", "div4": "clk_div4"}


def fail(message):
    sys.exit("gating estimate: " + message)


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
        try:
            figures[clock] = {"sinks": int(fields[7]), "pin_mw": float(fields[9])}
        except (IndexError, ValueError):
            fail(f"{path}: unread row for {clock}")
        if figures[clock]["sinks"] <= 0:
            fail(f"{path}: {clock} has no flop sinks")
    return figures


def divider_gate_power(path):
    """Power of the clk_div2 divider gate, whose clock input runs at clk_core's rate."""
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[2] == "gate" and fields[3] == "clk_div2":
            return float(fields[4])
    fail(f"{path}: no divider gate of clk_div2")


def leaf_buffer_power(instances_path, def_path, chains_path):
    """Power of the leaf clock buffers of each tree, from the nets that they drive."""
    tree_of_flop = {}
    for line in open(chains_path):
        fields = line.split()
        if len(fields) == 4 and fields[0].isdigit():
            tree_of_flop[fields[3]] = TREES.get(fields[2])
    if not tree_of_flop:
        fail(f"{chains_path}: no flops in the chain table")

    # Leaf nets by the flops that they reach, from the DEF's NETS section
    text = open(def_path).read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        fail(f"{def_path}: no NETS section")
    tree_of_leaf = {}
    for statement in text[start.end():end.start()].split(";"):
        match = re.match(r"-\s+(clknet_leaf_\S+)", statement.strip())
        if not match:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            plain = inst.replace("\\", "")
            if pin == "CLK" and plain in tree_of_flop:
                tree_of_leaf[match.group(1)] = tree_of_flop[plain]
                break
    if not tree_of_leaf:
        fail(f"{def_path}: no leaf clock net reaches a chained flop")

    power = defaultdict(float)
    counted = 0
    with open(instances_path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        next(reader)
        for row in reader:
            if len(row) != 6:
                fail(f"{instances_path}: unread line {row}")
            name = row[0]
            if not name.startswith("clkbuf_leaf_"):
                continue
            net = "clknet_leaf_" + name[len("clkbuf_leaf_"):]
            tree = tree_of_leaf.get(net)
            if tree is None:
                continue
            power[tree] += float(row[5]) * 1000.0
            counted += 1
    if not counted:
        fail(f"{instances_path}: no leaf buffer found on a traced leaf net")
    return power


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
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    trees = clock_tree_figures(args.clock_trees)
    leaf = leaf_buffer_power(args.instances, args.def_file, args.chains)
    gate_at_core = divider_gate_power(args.clock_roots)
    rates = {"clk_core": 120.0, "clk_mac": 125.0, "clk_div2": 60.0, "clk_div4": 30.0}

    per_flop = {clock: trees[clock]["pin_mw"] / trees[clock]["sinks"] * 1000.0 for clock in trees}
    per_leaf = {clock: leaf.get(clock, 0.0) / trees[clock]["sinks"] * 1000.0 for clock in trees}
    per_gate = {clock: gate_at_core * 1000.0 * rates[clock] / rates["clk_core"] for clock in trees}

    candidates = []
    with open(args.registers) as handle:
        for row in csv.DictReader(handle):
            try:
                bits, edges = int(row["bits"]), int(row["edges"])
                loads, changes = int(row["loads"]), int(row["changes"])
            except (KeyError, ValueError):
                fail(f"{args.registers}: unread row {row}")
            clock = row["clock"]
            if clock not in trees:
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
        for clock in trees:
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


if __name__ == "__main__":
    main()
