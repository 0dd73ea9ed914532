#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# change_gate.py  Netlist with one gate of another function
# -----------------------------------------------------------------------------
"""Write a copy of a flat Verilog netlist in which the gate driving the data
input of one register has another function.

The gate is found from the register's D pin and swapped for its dual of the
same drive (NAND for NOR, AND-OR-invert for OR-AND-invert, inverter for
buffer). The names of both cells are printed. Exit status 2 means that no
register named has a gate with a dual.
"""

import argparse
import re
import sys

# =============================================================================
# Duals
# =============================================================================

DUALS = [
    ("sg13g2_nand2_1", "sg13g2_nor2_1"),
    ("sg13g2_nand2_2", "sg13g2_nor2_2"),
    ("sg13g2_nand2b_1", "sg13g2_nor2b_1"),
    ("sg13g2_nand2b_2", "sg13g2_nor2b_2"),
    ("sg13g2_nand3_1", "sg13g2_nor3_1"),
    ("sg13g2_nand4_1", "sg13g2_nor4_1"),
    ("sg13g2_and2_1", "sg13g2_or2_1"),
    ("sg13g2_and2_2", "sg13g2_or2_2"),
    ("sg13g2_and3_1", "sg13g2_or3_1"),
    ("sg13g2_and3_2", "sg13g2_or3_2"),
    ("sg13g2_and4_1", "sg13g2_or4_1"),
    ("sg13g2_and4_2", "sg13g2_or4_2"),
    ("sg13g2_a21oi_1", "sg13g2_o21ai_1"),
    ("sg13g2_xor2_1", "sg13g2_xnor2_1"),
]
DUAL = {**dict(DUALS), **{b: a for a, b in DUALS}}

# An inverter and a buffer differ in the name of the output pin too.
for drive in (1, 2, 4, 8, 16):
    DUAL[f"sg13g2_inv_{drive}"] = f"sg13g2_buf_{drive}"
    DUAL[f"sg13g2_buf_{drive}"] = f"sg13g2_inv_{drive}"
OUTPUT_PIN = {"inv": "Y", "buf": "X"}

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# =============================================================================
# Netlist
# =============================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        yield match, cell, name, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", action="append", required=True,
                        help="start of a register's instance name, such as u_regs/run$; "
                             "the first whose gate has a dual is taken")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    registers = {}
    drivers = {}
    for match, cell, name, pins in instances(text):
        if "D" in pins:
            registers[name.lstrip("\\")] = pins["D"]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (match, cell, name)

    chosen = None
    for start in args.register:
        for register, data in registers.items():
            if register.startswith(start):
                driver = drivers.get(data)
                if driver is None or driver[1] not in DUAL:
                    kind = driver[1] if driver else "nothing"
                    print(f"change_gate: {register} is driven by {kind}, which has no dual")
                    continue
                chosen = (register, driver)
                break
        if chosen:
            break
    if chosen is None:
        print("change_gate: no gate to change", file=sys.stderr)
        return 2
    register, (match, cell, name) = chosen

    # Swap the cell and, for inverters and buffers, the output pin
    dual = DUAL[cell]
    changed = match.group(0).replace(cell, dual, 1)
    kind = cell.split("_")[1]
    if kind in OUTPUT_PIN:
        other = "buf" if kind == "inv" else "inv"
        changed = changed.replace(f".{OUTPUT_PIN[kind]}(", f".{OUTPUT_PIN[other]}(", 1)

    with open(args.output, "w") as target:
        target.write(text[:match.start()] + changed + text[match.end():])
    print(f"{name.strip()}: {cell} -> {dual}, driving D of {register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
