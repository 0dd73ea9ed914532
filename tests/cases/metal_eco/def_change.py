#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_change.py  Changed DEF with one bad cell, pin or wire
# -----------------------------------------------------------------------------

# Reads the DEF named second on the command line and writes the third, with
# the change named first. Each change touches the first spare inverter, the
# first signal pin, the first two routed nets or the first clock net without
# wires.

import re
import sys

change, source, target = sys.argv[1:4]
text = open(source).read()
SPARE = re.compile(r"^(\s*- )(spare_\d+_inv_\d+)( sg13g2_inv_1 .*?;\n)", re.M | re.S)
PIN_PLACED = re.compile(r"(^PINS .*?\+ USE SIGNAL[^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)", re.M | re.S)


def count(section, step):
    global text
    text = re.sub(r"^%s (\d+) ;" % section, lambda match: "%s %d ;" % (section, int(match.group(1)) + step),
                  text, count=1, flags=re.M)


spare = SPARE.search(text)
if not spare:
    sys.exit("%s has no spare inverter" % source)
entry = spare.group(0)

# One spare inverter 0.48 um to the east
if change == "cell-moved":
    moved = re.sub(r"\( (-?\d+) ", lambda match: "( %d " % (int(match.group(1)) + 480), entry, count=1)
    text = text.replace(entry, moved, 1)

# One spare inverter in the next drive strength
elif change == "cell-resized":
    text = text.replace(entry, entry.replace(" sg13g2_inv_1 ", " sg13g2_inv_2 ", 1), 1)

# A copy of the inverter under a new name
elif change == "cell-added":
    copy = entry.replace(spare.group(2), spare.group(2) + "_copy", 1)
    text = text.replace(entry, entry + copy, 1)
    count("COMPONENTS", 1)

# The inverter taken out
elif change == "cell-removed":
    text = text.replace(entry, "", 1)
    count("COMPONENTS", -1)

# The first wire segment of the first routed net drawn again on the next
# routed net, a short
elif change == "wire-copied":
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    entries = [entry for entry in re.findall(r"^\s*- .*?;\n", nets.group(1), re.M | re.S) if "+ ROUTED" in entry]
    if len(entries) < 2:
        sys.exit("%s has fewer than two routed nets" % source)
    segment = re.search(r"(?:ROUTED|NEW) (Metal\d \( -?\d+ -?\d+ \) \( \S+ \S+ \))\s*$", entries[0], re.M)
    if not segment:
        sys.exit("%s: no wire segment in the first routed net" % source)
    shorted = entries[1].replace("+ ROUTED", "+ ROUTED %s\n      NEW" % segment.group(1), 1)
    text = text.replace(entries[1], shorted, 1)

# The first clock net without wires moved to the special nets, which the
# router leaves as they are, so the net stays open
elif change == "clock-special":
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    entries = [entry for entry in re.findall(r"^\s*- .*?;\n", nets.group(1), re.M | re.S)
               if "+ USE CLOCK" in entry and "+ ROUTED" not in entry]
    if not entries or not re.search(r"^SPECIALNETS \d+ ;\n", text, re.M):
        sys.exit("%s has no clock net without wires, or no SPECIALNETS section" % source)
    text = text.replace(entries[0], "", 1)
    count("NETS", -1)
    text = re.sub(r"^(SPECIALNETS \d+ ;\n)", lambda match: match.group(1) + entries[0], text, count=1, flags=re.M)
    count("SPECIALNETS", 1)

# The first signal pin 0.48 um along x
elif change == "pin-moved":
    text, done = PIN_PLACED.subn(lambda match: match.group(1) + str(int(match.group(2)) + 480), text, count=1)
    if not done:
        sys.exit("%s has no placed signal pin" % source)
else:
    sys.exit("no change " + change)
open(target, "w").write(text)
