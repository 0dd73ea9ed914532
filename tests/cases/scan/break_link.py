#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_link.py  Netlist copy with one scan chain link broken
# -----------------------------------------------------------------------------
"""Write a copy of the routed netlist in which one link of one scan chain is
changed, for the scan shift check's bad inputs.

skip:  the flop at the position takes its scan data from the net that feeds
       the flop before it, so the chain is one flop shorter.
hold:  the flop at the position takes its scan data from its own output, so
       nothing passes beyond it.
"""

import argparse
import re
import sys

PIN = r"(\.{pin}\(\s*)(\\\S+\s|[^()\s]+)(\s*\))"


def chain_members(path, chain):
    members = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit():
                continue
            if int(fields[0]) == chain:
                members.append(fields[3])
    return members


def instance_span(text, name):
    head = re.search(r"^\s*\w+\s+" + re.escape("\\" + name) + r"\s*\(", text, re.M)
    if head is None:
        head = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if head is None:
        sys.exit(f"break_link: no instance {name} in the netlist")
    end = text.index(");", head.end())
    return head.start(), end + 2


def pin_net(body, pin):
    match = re.search(PIN.format(pin=pin), body)
    if match is None:
        sys.exit(f"break_link: no pin {pin} in {body.split()[1]}")
    return match.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the scan stitching")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--mode", choices=("skip", "hold"), required=True)
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    if not 1 <= args.position < len(members):
        sys.exit(f"break_link: chain {args.chain} has {len(members)} flops, "
                 f"no position {args.position} with one before it")

    with open(args.netlist) as netlist:
        text = netlist.read()

    name = members[args.position]
    start, end = instance_span(text, name)
    body = text[start:end]
    if args.mode == "skip":
        before_start, before_end = instance_span(text, members[args.position - 1])
        net = pin_net(text[before_start:before_end], "SCD")
    else:
        net = pin_net(body, "Q")

    old = pin_net(body, "SCD")
    changed = re.sub(PIN.format(pin="SCD"), lambda match: match.group(1) + net + match.group(3),
                     body, count=1)
    with open(args.output, "w") as output:
        output.write(text[:start] + changed + text[end:])
    print(f"break_link: {name} (chain {args.chain}, position {args.position}) "
          f"scan data {old.strip()} -> {net.strip()}")


if __name__ == "__main__":
    main()
