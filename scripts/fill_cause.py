# -----------------------------------------------------------------------------
# fill_cause.py  Fill capacitance of the clock nets on one hold path
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--paths", nargs=3, required=True, metavar=("UNFILLED", "FLOATING", "GROUNDED"),
                    help="the worst path's report with the clocks expanded, one per kind of fill")
parser.add_argument("--spef", nargs=3, required=True, metavar=("UNFILLED", "FLOATING", "GROUNDED"))
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--labels", required=True)
parser.add_argument("--filled", required=True, help="extraction of the filled GDS")
parser.add_argument("--report", required=True)
args = parser.parse_args()

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
EXT_LAYERS = {"m1": "Metal1", "m2": "Metal2", "m3": "Metal3", "m4": "Metal4", "m5": "Metal5",
              "m6": "TopMetal1"}
EXT_UNIT_UM = 0.005      # the extraction's coordinates, at scale 1000 1 0.5
BESIDE_UM = 6.0          # a fill shape this near a wire of its layer lies beside it


def fail(message):
    print("fill_cause: " + message, file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Clock stages of the path
# =============================================================================

# The report lists the launch clock, the data and the capture clock. The
# capture clock is the block after 'data arrival time', and each of its
# cell outputs drives one net of the branch.
def stages(path):
    lines = open(path).read().split("\n")
    blocks, current = [], []
    for line in lines:
        if "clock source latency" in line:
            current = []
            blocks.append(current)
        match = re.search(r"([\^v])\s+(\S+)/(\w+)\s+\((\w+)\)$", line.strip())
        if match and blocks:
            numbers = line.split()
            current.append((match.group(2), match.group(3), match.group(4), float(numbers[-4])))
        port = re.search(r"([\^v])\s+(\S+)\s+\(in\)$", line.strip())
        if port and blocks and not current:
            current.append((port.group(2), None, "port", None))
    if len(blocks) < 2:
        fail("%s has no capture clock block" % path)
    return blocks[0], blocks[-1]


launch_unfilled, capture_unfilled = stages(args.paths[0])
capture_by_kind = [stages(path)[1] for path in args.paths]

# Driver pin to net, from the netlist
netlist = open(args.netlist).read()
drives = {}
for match in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", netlist, re.M | re.S):
    instance = match.group(2).lstrip("\\")
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
        if pin in ("X", "Y", "GCLK", "Q"):
            drives[(instance, pin)] = net.strip().lstrip("\\").strip()

nets = []
for stage in capture_unfilled:
    instance, pin, cell, _ = stage
    if cell == "port":
        nets.append((instance, "port"))
        continue
    for output in ("X", "Y", "GCLK"):
        if (instance, output) in drives:
            nets.append((drives[(instance, output)], "%s (%s)" % (instance, cell)))
            break
if not nets:
    fail("no capture clock net was found")

# =============================================================================
# Capacitance, wires and fill of each net
# =============================================================================

def spef_totals(path, names):
    wanted = set(names)
    ids, totals = {}, {}
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                name = ids.get(fields[1], fields[1])
                if name in wanted:
                    totals[name] = float(fields[2])
                continue
            match = re.match(r"^\*(\d+)\s+(\S+)$", line)
            if match:
                name = match.group(2).replace("\\", "")
                ids["*" + match.group(1)] = name
    return totals


names = [name for name, _ in nets]
caps = [spef_totals(path, names) for path in args.spef]
for name in names:
    if not all(name in table for table in caps):
        fail("net %s is missing from a SPEF" % name)

segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
wires = {name: [] for name in names}
uses = {}
with open(args.def_file) as source:
    in_nets, net_lines = False, []
    for line in source:
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if line.lstrip().startswith("- "):
            net_lines = []
        net_lines.append(line)
        if not line.rstrip().endswith(";"):
            continue
        name = net_lines[0].split()[1].replace("\\", "")
        if name not in wires:
            continue
        text = " ".join(net_lines)
        use = re.search(r"\+ USE (\w+)", text)
        uses[name] = use.group(1) if use else "SIGNAL"
        for wire in net_lines:
            match = segment.search(wire)
            if not match:
                continue
            x1, y1 = int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0
            x2 = x1 if match.group(4) == "*" else int(match.group(4)) / 1000.0
            y2 = y1 if match.group(5) == "*" else int(match.group(5)) / 1000.0
            wires[name].append((match.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
for name in names:
    if name not in uses:
        fail("net %s is not in %s" % (name, args.def_file))

labels = {}
for line in open(args.labels):
    label, net = line.split()
    labels[net.replace("\\", "")] = label


def grep(patterns):
    result = subprocess.run(["grep", "-F", "-w", "-f", "/dev/stdin", args.filled], input="\n".join(patterns),
                            capture_output=True, text=True)
    if result.returncode not in (0, 1):
        fail("grep of %s failed: %s" % (args.filled, result.stderr.strip()))
    return result.stdout.split("\n")


# Coupling of each net's node to fill shapes, whose names end in '#' and
# start with their layer
couplings = {name: [] for name in names}
quoted = re.compile(r'"([^"]*)"')
label_net = {'"%s"' % labels[name]: name for name in names if name in labels}
for line in grep(list(label_net)):
    if not line.startswith("cap "):
        continue
    first, second = quoted.findall(line)[:2]
    value = float(line.split()[-1])
    for own, other in ((first, second), (second, first)):
        if '"%s"' % own in label_net and other.endswith("#") and "/" not in other:
            couplings[label_net['"%s"' % own]].append((other, value))
shapes = {}
wanted = sorted({'"%s"' % other for links in couplings.values() for other, _ in links})
for line in grep(wanted) if wanted else []:
    if line.startswith("node "):
        fields = quoted.sub("", line).split()
        shapes[quoted.findall(line)[0]] = (float(fields[3]) * EXT_UNIT_UM, float(fields[4]) * EXT_UNIT_UM)


def beside(name, layer, x, y):
    for wire_layer, left, bottom, right, top in wires[name]:
        if wire_layer == layer and left - BESIDE_UM <= x <= right + BESIDE_UM \
                and bottom - BESIDE_UM <= y <= top + BESIDE_UM:
            return True
    return False


# =============================================================================
# Report
# =============================================================================

with open(args.report, "w") as report:
    report.write("Capture clock branch of the worst hold path: each net with its DEF use, wires,\n")
    report.write("SPEF capacitance without fill, floating and grounded (pF), and its coupling to\n")
    report.write("fill shapes beside it on the same layer and above or below it (fF, extraction)\n\n")
    report.write("%-28s %-7s %-32s %8s %8s %8s %8s %8s\n"
                 % ("net", "use", "wires (um)", "unfilled", "floating", "grounded", "beside", "over"))
    for name, driver in nets:
        lengths = {}
        for wire_layer, left, bottom, right, top in wires[name]:
            lengths[wire_layer] = lengths.get(wire_layer, 0.0) + (right - left) + (top - bottom)
        routed = " ".join("%s:%.0f" % (layer.replace("Metal", "M"), length)
                          for layer, length in sorted(lengths.items()) if length >= 1.0)
        same, other = {}, {}
        for shape, value in couplings[name]:
            layer = EXT_LAYERS.get(shape.split("_")[0])
            if layer is None or shape not in shapes:
                fail("fill shape %s of net %s has no layer or place" % (shape, name))
            table = same if beside(name, layer, *shapes[shape]) else other
            table[layer] = table.get(layer, 0.0) + value / 1000.0
        report.write("%-28s %-7s %-32s %8.4f %8.4f %8.4f %8.2f %8.2f\n"
                     % (name, uses[name], routed or "-", caps[0][name], caps[1][name], caps[2][name],
                        sum(same.values()), sum(other.values())))
        if same or other:
            report.write("%-28s   beside %s; over %s\n" % ("", ", ".join("%s %.2f" % item for item in sorted(same.items())) or "-",
                                                          ", ".join("%s %.2f" % item for item in sorted(other.items())) or "-"))
    report.write("\nCapture clock arrival at each stage (ns): unfilled, floating, grounded\n")
    for index, stage in enumerate(capture_unfilled):
        times = []
        for block in capture_by_kind:
            times.append(block[index][3] if index < len(block) and block[index][0] == stage[0] else None)
        report.write("  %-45s %s\n" % (stage[0] + ("/" + stage[1] if stage[1] else ""),
                                        "  ".join("%7.4f" % t if t is not None else "      -" for t in times)))
print(open(args.report).read())
