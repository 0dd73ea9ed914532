#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# undo_pin_changes.py  Netlist copy with a metal fix's pin moves undone
# -----------------------------------------------------------------------------
"""Write a copy of a metal fix's routed netlist in which every pin row of the
change list on a cell of the base layout is put back on its old net. The
spare cells keep their connections, so the copy has the fix's added loads
and the base's function.
"""

import argparse
import re
import sys

CONNECTION = r"(\.{pin}\(\s*)(\\\S+\s|[^()\s]+)(\s*\))"


def base_pin_rows(path):
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split("#", 1)[0].split()
            if not fields or fields[0] != "pin":
                continue
            if len(fields) < 5:
                sys.exit(f"undo_pin_changes: {path}:{number}: a pin row needs instance, pin, from and to")
            instance, pin, old_net, new_net = fields[1:5]
            if instance.startswith("spare_"):
                continue
            if old_net == "-":
                sys.exit(f"undo_pin_changes: {path}:{number}: {instance} {pin} has no old net")
            rows.append((instance, pin, plain(old_net), plain(new_net)))
    if not rows:
        sys.exit(f"undo_pin_changes: {path} moves no pin of a base cell")
    return rows


def plain(name):
    """A name as the database gives it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def written(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return [name, "\\" + name + " "]
    return ["\\" + name + " "]


def instance_span(text, name):
    for form in written(name):
        head = re.search(r"^\s*\w+\s+" + re.escape(form.rstrip()) + r"\s*\(", text, re.M)
        if head is not None:
            return head.end() - 1, text.index(");", head.end()) + 2
    sys.exit(f"undo_pin_changes: no instance {name} in the netlist")


def net_as_written(text, name):
    for form in written(name):
        if re.search(r"\(\s*" + re.escape(form.rstrip()) + (r"\s" if form.endswith(" ") else r"\s*\)"), text):
            return form
    sys.exit(f"undo_pin_changes: net {name} connects no pin in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("changes")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    for instance, pin, old_net, new_net in base_pin_rows(arguments.changes):
        start, end = instance_span(text, instance)
        block = text[start:end]
        found = list(re.finditer(CONNECTION.format(pin=re.escape(pin)), block))
        if len(found) != 1:
            sys.exit(f"undo_pin_changes: {instance} has {len(found)} connections of pin {pin}")
        connection = found[0]
        if plain(connection.group(2)) != new_net:
            sys.exit(f"undo_pin_changes: {instance} {pin} is on {plain(connection.group(2))}, not on {new_net}")
        old_form = net_as_written(text, old_net).rstrip()
        if old_form.startswith("\\"):
            old_form += " "
        block = block[:connection.start(2)] + old_form + block[connection.end(2):]
        text = text[:start] + block + text[end:]
        print(f"undo_pin_changes: {instance} {pin} from {new_net} back to {old_net}")

    with open(arguments.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
