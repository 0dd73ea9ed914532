# -----------------------------------------------------------------------------
# fill_spef.py  Fill capacitance from two extractions, applied to a SPEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--labels", required=True)
parser.add_argument("--unfilled", required=True)
parser.add_argument("--filled", required=True)
parser.add_argument("--spef", nargs="+", required=True)
parser.add_argument("--floating", nargs="+", required=True)
parser.add_argument("--grounded", nargs="+", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    print("fill_spef: " + message, file=sys.stderr)
    sys.exit(1)


if not len(args.spef) == len(args.floating) == len(args.grounded):
    fail("give one floating and one grounded output for each SPEF")

# =============================================================================
# Total capacitance of each labelled net
# =============================================================================

# Each net of the layout carries a label nN on one of its wires. A net's
# total is its capacitance to substrate, the merge adjustments of the cells
# and every coupling capacitance on it. A node of the filled layout that the
# unfilled one does not have is a fill shape, which floats. Its coupling to
# a net is counted whole (grounded), and in series with the rest of the fill
# shape's capacitance, every other node held at ground (floating).
def net_totals(path, labels, known_nodes=None):
    parent = {}

    def root(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def join(first, second):
        first, second = root(first), root(second)
        if first != second:
            parent[second] = first

    def add(table, name, value):
        table[name] = table.get(name, 0.0) + value

    own = {}
    fill_total = {}
    fill_links = {}
    counts = {"node": 0, "cap": 0, "merge": 0, "equiv": 0, "fill": 0}
    quoted = re.compile(r'"([^"]*)"')
    with open(path) as source:
        for line in source:
            kind = line[:line.find(" ")]
            if kind not in counts:
                continue
            counts[kind] += 1
            names = quoted.findall(line)
            rest = quoted.sub("", line).split()[1:]
            if kind == "node":
                if counts["cap"]:
                    fail("%s has a node line after its coupling lines" % path)
                if known_nodes is not None and names[0] not in known_nodes:
                    fill_total[names[0]] = float(rest[1])
                    fill_links[names[0]] = []
                    counts["fill"] += 1
                else:
                    add(own, names[0], float(rest[1]))
            elif kind == "cap":
                first, second, value = names[0], names[1], float(rest[0])
                if first in fill_total:
                    fill_total[first] += value
                    if second not in fill_total:
                        fill_links[first].append((second, value))
                if second in fill_total:
                    fill_total[second] += value
                    if first not in fill_total:
                        fill_links[second].append((first, value))
                if first not in fill_total and second not in fill_total:
                    add(own, first, value)
                    add(own, second, value)
            elif kind == "merge":
                join(names[0], names[1])
                if rest:
                    add(own, names[0], float(rest[0]))
            else:
                join(names[0], names[1])
    if not counts["node"] or not counts["cap"]:
        fail("%s has no node or no coupling lines" % path)
    if known_nodes is not None and not counts["fill"]:
        fail("%s has no node that %s lacks, so no fill was seen" % (path, args.unfilled))

    grounded = {}
    for name, value in own.items():
        add(grounded, root(name), value)
    floating = dict(grounded)
    for shape, links in fill_links.items():
        total = fill_total[shape]
        for name, value in links:
            add(grounded, root(name), value)
            add(floating, root(name), value * (total - value) / total)

    result = {}
    result_floating = {}
    missing = 0
    for label, net in labels.items():
        if label in parent or label in own:
            result[net] = grounded.get(root(label), 0.0)
            result_floating[net] = floating.get(root(label), 0.0)
        else:
            missing += 1
    nodes = set(name for name in own if "/" not in name)
    return result, result_floating, counts, missing, nodes


labels = {}
with open(args.labels) as source:
    for line in source:
        label, net = line.split()
        labels[label] = net

unfilled, _, unfilled_counts, unfilled_missing, unfilled_nodes = net_totals(args.unfilled, labels)
grounded, floating, filled_counts, filled_missing, _ = net_totals(args.filled, labels, unfilled_nodes)
if unfilled_missing or filled_missing:
    fail("labels not found: %d unfilled, %d filled" % (unfilled_missing, filled_missing))

ratios = {"grounded": {}, "floating": {}}
for net, before in unfilled.items():
    if before <= 0:
        fail("net %s has no capacitance in %s" % (net, args.unfilled))
    ratios["grounded"][net] = grounded[net] / before
    ratios["floating"][net] = floating[net] / before

# =============================================================================
# SPEF with the fill's share
# =============================================================================

# Each net's ground capacitances are scaled, so that its total in the SPEF
# grows by the ratio that the two extractions give, spread along the net as
# its own ground capacitance is.
def patch(source_path, output_path, ratio):
    name_map = {}
    patched = 0
    unmatched = 0
    added = 0.0
    total_before = 0.0
    with open(source_path) as source:
        lines = source.read().split("\n")

    index = 0
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        match = re.match(r"^\*(\d+)\s+(\S+)$", lines[index])
        if match:
            name_map["*" + match.group(1)] = match.group(2)
        index += 1

    while index < len(lines):
        line = lines[index]
        if not line.startswith("*D_NET"):
            index += 1
            continue
        start = index
        end = index
        while not lines[end].startswith("*END"):
            end += 1
        fields = line.split()
        net = name_map.get(fields[1], fields[1])
        total = float(fields[2])
        total_before += total
        factor = ratio.get(net)
        if factor is None:
            unmatched += 1
            index = end + 1
            continue

        cap_rows = []
        in_cap = False
        for row in range(start + 1, end):
            text = lines[row]
            if text.startswith("*CAP"):
                in_cap = True
            elif text.startswith("*"):
                in_cap = False
            elif in_cap and len(text.split()) == 3:
                cap_rows.append(row)
        ground_sum = sum(float(lines[row].split()[2]) for row in cap_rows)
        extra = (factor - 1.0) * total
        if ground_sum > 0:
            scale = 1.0 + extra / ground_sum
            for row in cap_rows:
                number, node, value = lines[row].split()
                lines[row] = "%s %s %.6g" % (number, node, float(value) * scale)
        elif extra != 0:
            fail("net %s has no ground capacitance to scale" % net)
        lines[start] = "%s %s %.6g" % (fields[0], fields[1], total + extra)
        added += extra
        patched += 1
        index = end + 1

    with open(output_path, "w") as output:
        output.write("\n".join(lines))
    return patched, unmatched, added, total_before


# =============================================================================
# Report
# =============================================================================

with open(args.report, "w") as report:
    report.write("Fill capacitance from the extraction of the unfilled and the filled GDS\n\n")
    for name, counts, path in (("unfilled", unfilled_counts, args.unfilled),
                               ("filled", filled_counts, args.filled)):
        report.write("%-9s %s: %d nodes, %d of them fill, %d coupling capacitances, %d merges\n"
                     % (name, path, counts["node"], counts["fill"], counts["cap"], counts["merge"]))
    before = sum(unfilled.values())
    report.write("\nlabelled nets              %d\n" % len(unfilled))
    report.write("total, unfilled            %.1f fF\n" % (before / 1000))
    for model, totals in (("floating", floating), ("grounded", grounded)):
        after = sum(totals.values())
        ordered = sorted(ratios[model].values())
        report.write("\nfill %s\n" % model)
        report.write("  total                    %.1f fF (%+.2f%%)\n" % (after / 1000, 100 * (after / before - 1)))
        for share in (0.5, 0.9, 0.99):
            report.write("  ratio at %2d%% of nets     %.4f\n" % (100 * share, ordered[int(share * (len(ordered) - 1))]))
        report.write("  ratio, lowest, highest   %.4f  %.4f\n" % (ordered[0], ordered[-1]))

    report.write("\nnets with the largest added capacitance (fF): unfilled, floating, grounded\n")
    largest = sorted(unfilled, key=lambda net: floating[net] - unfilled[net], reverse=True)[:10]
    for net in largest:
        report.write("  %-50s %8.2f  %8.2f  %8.2f\n"
                     % (net, unfilled[net] / 1000, floating[net] / 1000, grounded[net] / 1000))

    for index, source_path in enumerate(args.spef):
        for model, outputs in (("floating", args.floating), ("grounded", args.grounded)):
            patched, unmatched, added, total_before = patch(source_path, outputs[index], ratios[model])
            if not patched:
                fail("no net of %s was matched to a label" % source_path)
            report.write("\n%s, fill %s: %d nets scaled, %d without a label, %.3f of %.3f added "
                         "(%+.2f%%), written to %s\n"
                         % (source_path, model, patched, unmatched, added, total_before,
                            100 * added / total_before, outputs[index]))

print(open(args.report).read())
