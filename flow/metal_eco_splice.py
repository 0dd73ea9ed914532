# -----------------------------------------------------------------------------
# metal_eco_splice.py  Routed nets of a metal change into a DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True, nargs="+")
parser.add_argument("--out", required=True)
args = parser.parse_args()

ENTRY_START = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    """Lines of the DEF, and the line span of each entry of its NETS section."""
    lines = open(path).read().split("\n")
    entries = {}
    inside = False
    start = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = ENTRY_START.match(line)
        if match and start is None:
            start = number
            name = plain(match.group(1))
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    if not inside or start is not None:
        sys.exit(f"{path}: no complete NETS section")
    return lines, entries


def connections(lines):
    text = " ".join(lines)
    head = text.split("+ ROUTED")[0]
    return sorted(PIN.findall(head))


base_lines, base_entries = read_nets(args.base)
routed_lines, routed_entries = read_nets(args.routed)

names = []
for item in args.nets:
    if item.startswith("@"):
        names += [line.strip() for line in open(item[1:]) if line.strip()]
    else:
        names.append(item)

# Each spliced net must have the same pins in both files, no wires in the
# base and wires in the routed file.
replacements = {}
for name in names:
    if name not in base_entries or name not in routed_entries:
        sys.exit(f"net {name} is missing from {args.base if name not in base_entries else args.routed}")
    first, last = base_entries[name]
    old = base_lines[first:last]
    start, end = routed_entries[name]
    new = routed_lines[start:end]
    if connections(old) != connections(new):
        sys.exit(f"net {name} has other pins in {args.routed}")
    if any("+ ROUTED" in line for line in old):
        sys.exit(f"net {name} is already routed in {args.base}")
    if not any("+ ROUTED" in line for line in new):
        sys.exit(f"net {name} is not routed in {args.routed}")
    replacements[first] = (last, new)

output = []
number = 0
while number < len(base_lines):
    if number in replacements:
        last, new = replacements[number]
        output += new
        number = last
    else:
        output.append(base_lines[number])
        number += 1
open(args.out, "w").write("\n".join(output))
print(f"{args.out}: {len(replacements)} nets routed from {args.routed}")
