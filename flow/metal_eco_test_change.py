#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_eco_test_change.py  Test and bad change lists chosen on a layout
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap

# Pins of the kit's flops
CLOCK_PIN      = "CLK"
DATA_PIN       = "D"
OUTPUT_PIN     = "Q"

# Logic levels searched from a load to the read registers, and from an
# output port back to them
CONE_DEPTH     = 8
PORT_DEPTH     = 4

# Words of a DEF wiring statement that are no via
WIRE_WORDS     = {"RECT", "VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE"}
WIRE_ARGUMENT  = {"MASK", "STYLE", "TAPERRULE"}
NUMBER         = re.compile(r"-?\d+$")


class NoChoice(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# =============================================================================
# Libraries
# =============================================================================

def read_lefs(paths):
    """Pin directions by master, layer order and via layers."""
    directions = {}
    layers = []
    vias = {}
    for path in paths:
        macro = pin = via = layer = None
        properties = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "END":
                name = words[1] if len(words) > 1 else None
                if name == "PROPERTYDEFINITIONS":
                    properties = False
                elif name is not None and name == pin:
                    pin = None
                elif name is not None and name == macro:
                    macro = None
                elif name is not None and name == via:
                    via = None
                elif name is not None and name == layer:
                    layer = None
            elif keyword == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                continue
            elif keyword == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro is not None:
                if keyword == "PIN":
                    pin = words[1]
                elif keyword == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1]
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif via is not None and keyword == "LAYER":
                vias[via].add(words[1].rstrip(";"))
            elif keyword == "LAYER" and layer is None and len(words) == 2 and words[1] not in layers:
                layer = words[1]
                layers.append(layer)
    return directions, layers, vias


def read_liberty(path):
    """Fanout limit, sequential cells and all cells of a Liberty file."""
    text = open(path).read()
    limit = re.search(r"default_max_fanout\s*:\s*([\d.]+)", text)
    if not limit:
        raise NoChoice("%s has no default_max_fanout" % path)
    parts = re.split(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
    sequential = set()
    for name, body in zip(parts[1::2], parts[2::2]):
        if re.search(r"\b(?:ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
            sequential.add(name)
    return int(float(limit.group(1))), sequential, set(parts[1::2])


def read_spares(path):
    """Cluster centres in um, and each spare cell's cluster, kind and state."""
    centres = {}
    cells = {}
    cluster = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cluster":
            if len(words) != 5 or words[2] != "centre":
                raise NoChoice("%s: can't read '%s'" % (path, line.strip()))
            cluster = words[1]
            centres[cluster] = (float(words[3]), float(words[4]))
        elif cluster is None or len(words) < 6:
            raise NoChoice("%s: can't read '%s'" % (path, line.strip()))
        else:
            cells[words[0]] = {"cluster": cluster, "kind": words[2], "used": "used:" in words}
    if not centres:
        raise NoChoice("%s lists no spare cluster" % path)
    return centres, cells


# =============================================================================
# Layout
# =============================================================================

class Layout:

    def __init__(self, path, directions, vias):
        self.path = path
        self.directions = directions
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise NoChoice("%s has no UNITS line" % path)
        self.units = int(units.group(1))
        self.vias = dict(vias)
        via_section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
        if via_section:
            for chunk in via_section.group(1).split(";")[:-1]:
                name = chunk.split()[1]
                stack = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", chunk)
                shapes = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", chunk)
                self.vias[name] = set(stack.groups()) if stack else set(shapes)

        self.cells = {}
        for chunk in self.section(text, "COMPONENTS").split(";")[:-1]:
            entry = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", chunk, re.S)
            place = entry and re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                        entry.group(3))
            if not place:
                raise NoChoice("%s: can't read the component '%s'" % (path, " ".join(chunk.split())[:80]))
            if entry.group(2) not in directions:
                raise NoChoice("%s: no LEF view of %s" % (path, entry.group(2)))
            self.cells[plain(entry.group(1))] = (entry.group(2), int(place.group(1)) / self.units,
                                                 int(place.group(2)) / self.units)

        self.ports = {}
        for chunk in self.section(text, "PINS").split(";")[:-1]:
            name = re.match(r"\s*-\s+(\S+)", chunk)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", chunk)
            if not name or not direction:
                raise NoChoice("%s: can't read the pin '%s'" % (path, " ".join(chunk.split())[:80]))
            self.ports[plain(name.group(1))] = direction.group(1)

        self.nets = {}
        self.pins = {}
        for chunk in self.section(text, "NETS").split(";")[:-1]:
            self.read_net(chunk)

    def section(self, text, name):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise NoChoice("%s has no complete %s section" % (self.path, name))
        return match.group(1)

    def read_net(self, chunk):
        entry = re.match(r"\s*-\s+(\S+)(.*)", chunk, re.S)
        if not entry:
            raise NoChoice("%s: can't read the net '%s'" % (self.path, " ".join(chunk.split())[:80]))
        name = plain(entry.group(1))
        head, plus, tail = entry.group(2).partition("+")
        net = {"pins": [], "ports": [], "use": "SIGNAL", "layers": set(), "routed": False}
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                net["ports"].append(plain(pin))
            else:
                net["pins"].append((plain(instance), pin))
                self.pins.setdefault(plain(instance), {})[pin] = name
        for part in re.split(r"(?:^|\s)\+\s+", plus + tail)[1:]:
            words = part.split(None, 1)
            if words[0] == "USE":
                net["use"] = words[1].split()[0]
            elif words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                net["routed"] = True
                for statement in re.split(r"\bNEW\b", words[1]):
                    self.read_wire(name, net, statement)
        self.nets[name] = net

    def read_wire(self, name, net, statement):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            raise NoChoice("%s: net %s has an empty wiring statement" % (self.path, name))
        net["layers"].add(words[0])
        skip = False
        for word in words[1:]:
            if skip or word in ("(", ")", "*") or NUMBER.match(word):
                skip = False
            elif word in WIRE_WORDS:
                skip = word in WIRE_ARGUMENT
            elif word in self.vias:
                net["layers"] |= self.vias[word]
            else:
                raise NoChoice("%s: can't read '%s' in the wiring of net %s" % (self.path, word, name))

    def direction(self, instance, pin):
        return self.directions[self.cells[instance][0]].get(pin)

    def drivers(self, net):
        found = [(instance, pin) for instance, pin in self.nets[net]["pins"]
                 if self.direction(instance, pin) == "OUTPUT"]
        return found + [("PIN", port) for port in self.nets[net]["ports"] if self.ports[port] == "INPUT"]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets[net]["pins"]
                if self.direction(instance, pin) == "INPUT"]


# =============================================================================
# Choice
# =============================================================================

class Chooser:

    def __init__(self, layout, spares, liberty, layers, top_layer, read_output):
        self.layout = layout
        self.centres, self.spares = spares
        self.limit, self.sequential, self.known = liberty
        if top_layer not in layers:
            raise NoChoice("no layer %s in the LEF" % top_layer)
        self.low_layers = set(layers[:layers.index(top_layer) + 1])
        self.top_layer = top_layer
        self.read_output = read_output
        self.read_registers = self.registers_before_port(read_output)

    def is_register(self, instance):
        master = self.layout.cells[instance][0]
        return master in self.sequential or master not in self.known

    def bank_groups(self, bank):
        """Three bits of a register bank that one clock leaf clocks, for each
        leaf that clocks three, the leaves with the highest bits first. The
        highest bits whose outputs are routed low enough are taken."""
        pattern = re.compile(re.escape(bank) + r"\[(\d+)\](?:\$.*)?$")
        leaves = {}
        for cell in self.layout.cells:
            match = pattern.match(cell)
            if match and self.is_register(cell):
                leaves.setdefault(self.layout.pins[cell].get(CLOCK_PIN), []).append((int(match.group(1)), cell))
        if not leaves:
            raise NoChoice("no register of bank %s" % bank)
        groups = []
        for bits in leaves.values():
            low = [bit for bit in sorted(bits) if self.layout.pins[bit[1]].get(OUTPUT_PIN) in self.layout.nets
                   and not self.low_enough(self.layout.pins[bit[1]][OUTPUT_PIN])]
            if len(bits) >= 3:
                groups.append(low[-3:] if len(low) >= 3 else sorted(bits)[-3:])
        if not groups:
            raise NoChoice("no clock leaf clocks three registers of bank %s" % bank)
        return [[cell for _, cell in group] for group in sorted(groups, key=lambda group: -group[-1][0])]

    def registers_before_port(self, prefix):
        found = set()
        nets = {net for net, entry in self.layout.nets.items()
                if any(port.startswith(prefix) and self.layout.ports[port] == "OUTPUT" for port in entry["ports"])}
        if not nets:
            raise NoChoice("%s has no output port %s*" % (self.layout.path, prefix))
        for depth in range(PORT_DEPTH):
            before = set()
            for net in nets:
                for instance, pin in self.layout.drivers(net):
                    if instance == "PIN":
                        continue
                    if self.is_register(instance):
                        found.add(instance)
                    else:
                        before |= {other for input_pin, other in self.layout.pins[instance].items()
                                   if self.layout.direction(instance, input_pin) == "INPUT"}
            nets = before
        if not found:
            raise NoChoice("no register drives an output %s* within %d levels" % (prefix, PORT_DEPTH))
        return found

    def low_enough(self, net):
        entry = self.layout.nets[net]
        if not entry["routed"]:
            return "%s has no wires" % net
        high = entry["layers"] - self.low_layers
        if high:
            return "%s has wires on %s, above %s" % (net, " ".join(sorted(high)), self.top_layer)
        return None

    def free_cells(self, cluster, kind):
        """Spare cells of a kind in a cluster whose inputs are all tied and outputs open."""
        found = []
        for cell, entry in sorted(self.spares.items()):
            if entry["cluster"] != cluster or entry["kind"] != kind or entry["used"]:
                continue
            if cell not in self.layout.cells:
                raise NoChoice("spare %s is not in %s" % (cell, self.layout.path))
            free = True
            for pin, net in self.layout.pins.get(cell, {}).items():
                if self.layout.direction(cell, pin) == "OUTPUT":
                    free = False
                elif not any(self.spares.get(driver, {}).get("kind") == "tie"
                             for driver, _ in self.layout.drivers(net)):
                    free = False
            if free:
                found.append(cell)
        return found

    def input_pins(self, cell):
        return [pin for pin in sorted(self.layout.pins.get(cell, {}))
                if self.layout.direction(cell, pin) == "INPUT"]

    def output_pin(self, cell):
        master = self.layout.cells[cell][0]
        outputs = [pin for pin, direction in sorted(self.layout.directions[master].items()) if direction == "OUTPUT"]
        if len(outputs) != 1:
            raise NoChoice("%s has %d outputs" % (master, len(outputs)))
        return outputs[0]

    def ties_kept(self, moves):
        """Tie nets that the moves would leave without a load."""
        moved = {}
        for cell, pin in moves:
            net = self.layout.pins[cell][pin]
            moved[net] = moved.get(net, 0) + 1
        return [net for net, count in moved.items() if len(self.layout.loads(net)) <= count]

    def cone(self, start):
        """Depth at which a cell's outputs reach each register's data pin, and
        whether anything else is reached."""
        reached = {}
        elsewhere = False
        frontier = [start]
        seen = {start}
        for depth in range(1, CONE_DEPTH + 1):
            following = []
            for cell in frontier:
                for pin, net in self.layout.pins.get(cell, {}).items():
                    if self.layout.direction(cell, pin) != "OUTPUT":
                        continue
                    if self.layout.nets[net]["ports"]:
                        elsewhere = True
                    for other, other_pin in self.layout.loads(net):
                        if self.is_register(other):
                            if other_pin == DATA_PIN:
                                reached.setdefault(other, depth)
                            else:
                                elsewhere = True
                        elif other not in seen:
                            seen.add(other)
                            following.append(other)
            frontier = following
        return reached, elsewhere or bool(frontier)

    def read_load(self, net):
        """The load of a net that lies nearest to a read register, on a
        path that reaches nothing else where one does."""
        choices = []
        for cell, pin in self.layout.loads(net):
            if self.is_register(cell) or cell in self.spares:
                continue
            reached, elsewhere = self.cone(cell)
            depths = [depth for register, depth in reached.items() if register in self.read_registers]
            if depths:
                pure = not elsewhere and set(reached) <= self.read_registers
                register = min((depth, register) for register, depth in reached.items()
                               if register in self.read_registers)[1]
                choices.append((not pure, min(depths), cell, pin, register))
        if not choices:
            return None
        return sorted(choices)[0][2:]

    def eco_net(self, register):
        base = "eco_%s_n" % re.sub(r"\W+", "_", register.split("/")[-1].split("$")[0]).strip("_")
        name = base
        count = 1
        while name in self.layout.nets:
            count += 1
            name = "%s_%d" % (base, count)
        return name

    # -------------------------------------------------------------------------

    def group(self, registers):
        names = [register.split("$")[0] for register in registers]
        leaf = self.layout.pins[registers[0]].get(CLOCK_PIN)
        if leaf is None or self.layout.nets[leaf]["use"] != "CLOCK":
            raise NoChoice("%s has no clock net on %s" % (registers[0], CLOCK_PIN))
        for register in registers[1:]:
            if self.layout.pins[register].get(CLOCK_PIN) != leaf:
                raise NoChoice("%s is not clocked by %s" % (register, leaf))
        drivers = self.layout.drivers(leaf)
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            raise NoChoice("%s has no single cell driving it" % leaf)
        driver = drivers[0][0]
        sinks = self.layout.loads(leaf)
        if not all(self.is_register(cell) for cell, _ in sinks):
            raise NoChoice("%s is no leaf: it drives other cells than registers" % leaf)
        if len(sinks) + 1 > self.limit:
            raise NoChoice("%s has %d of the %d sinks that the fanout limit allows" % (leaf, len(sinks), self.limit))
        taps = []
        for register in registers:
            net = self.layout.pins[register].get(OUTPUT_PIN)
            if net is None:
                raise NoChoice("%s has no net on %s" % (register, OUTPUT_PIN))
            taps.append(net)
        for net in [leaf] + taps:
            fault = self.low_enough(net)
            if fault:
                raise NoChoice(fault)

        read = None
        for inverted in reversed(range(len(taps))):
            read = self.read_load(taps[inverted])
            if read:
                break
        if read is None:
            raise NoChoice("no load of %s lies on the read path to %s" % (" ".join(taps), self.read_output))

        _, x, y = self.layout.cells[driver]
        faults = []
        for cluster in sorted(self.centres, key=lambda name: self.distance(name, x, y)):
            flops = self.free_cells(cluster, "scan_flop")
            gates = self.free_cells(cluster, "nand2")
            inverters = self.free_cells(cluster, "inverter")
            if not (flops and gates and inverters):
                faults.append("%s lacks a free scan flop, nand2 or inverter" % cluster)
                continue
            flop, gate, inverter = flops[0], gates[0], inverters[0]
            gate_pins = self.input_pins(gate)
            moves = [(flop, CLOCK_PIN), (flop, DATA_PIN)] + [(gate, pin) for pin in gate_pins]
            bare = self.ties_kept(moves) + self.ties_kept([(inverter, self.input_pins(inverter)[0])])
            if bare:
                faults.append("%s would leave its tie net %s without a load" % (cluster, bare[0]))
                continue
            return {"registers": registers, "names": names, "leaf": leaf, "driver": driver, "sinks": len(sinks), "taps": taps,
                    "read": read, "inverted": inverted, "cluster": cluster, "distance": self.distance(cluster, x, y),
                    "flop": flop, "gate": gate, "gate_pins": gate_pins, "inverter": inverter}
        raise NoChoice("no spare cluster fits: %s" % "; ".join(faults[:3]))

    def distance(self, cluster, x, y):
        centre_x, centre_y = self.centres[cluster]
        return abs(centre_x - x) + abs(centre_y - y)

    def metal5_net(self, choice, layer):
        """The signal net with wires on a layer outside the masks whose driver
        lies nearest to the chosen cluster."""
        found = []
        for net, entry in self.layout.nets.items():
            if layer not in entry["layers"] or entry["use"] != "SIGNAL" or net in choice["taps"]:
                continue
            drivers = self.layout.drivers(net)
            if len(drivers) != 1 or drivers[0][0] == "PIN" or not self.layout.loads(net):
                continue
            _, x, y = self.layout.cells[drivers[0][0]]
            found.append((self.distance(choice["cluster"], x, y), net))
        if not found:
            raise NoChoice("%s has no signal net with wires on %s" % (self.layout.path, layer))
        return min(found)


# =============================================================================
# Lists
# =============================================================================

def banner(name, title, source):
    rule = "# " + "-" * 77
    return [rule, "# %s  %s" % (name, title), rule, "# Generated by flow/metal_eco_test_change.py from %s" % source, "#"]


def comment(text):
    return ["# " + line for line in textwrap.wrap(text, 75)] + [""]


def spare_rows(rows):
    lines = ["# spare               kind       function"]
    lines += ["spare %-20s %-10s %s" % row for row in rows]
    return lines


def pin_rows(rows):
    lines = ["#   instance             pin      from                    to                            reason"]
    lines += ["pin %-20s %-8s %-23s %-29s %s" % row for row in rows]
    return lines


def write_list(folder, name, lines):
    path = os.path.join(folder, name)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Test change, bad function change and Metal5 case of the "
                                                 "metal-fix method, chosen on a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--registers", help="file of register banks, one 'bank NAME' row each")
    parser.add_argument("--bank", action="append", help="a register bank, tried before those of --registers")
    parser.add_argument("--read-output", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--outside-layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    banks = list(args.bank or [])
    if args.registers:
        for line in open(args.registers):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "bank" or len(words) != 2:
                sys.exit("%s: can't read '%s'" % (args.registers, line.strip()))
            banks.append(words[1])
    if not banks:
        sys.exit("metal eco test change: no register bank given")

    try:
        directions, layers, vias = read_lefs(args.lef)
        layout = Layout(args.def_file, directions, vias)
        chooser = Chooser(layout, read_spares(args.spares), read_liberty(args.liberty), layers,
                          args.top_layer, args.read_output)
    except (NoChoice, OSError) as error:
        sys.exit("metal eco test change: %s" % error)

    choice = None
    for bank in banks:
        try:
            groups = chooser.bank_groups(bank)
        except NoChoice as error:
            print("bank %s: %s" % (bank, error))
            continue
        for registers in groups:
            try:
                choice = chooser.group(registers)
                break
            except NoChoice as error:
                print("bank %s: %s" % (bank, error))
        if choice:
            break
    if choice is None:
        sys.exit("metal eco test change: no leaf of the %d register banks fits %s" % (len(banks), args.def_file))
    try:
        metal5_distance, metal5 = chooser.metal5_net(choice, args.outside_layer)
    except NoChoice as error:
        sys.exit("metal eco test change: %s" % error)

    names = choice["names"]
    ties = layout.pins
    flop, gate, inverter = choice["flop"], choice["gate"], choice["inverter"]
    leaf, taps = choice["leaf"], choice["taps"]
    source = args.def_file
    os.makedirs(args.out, exist_ok=True)

    # Test change
    lines = banner("changes.txt", "Test change of the metal ECO, function unchanged", source)
    lines += comment("The change adds loads and no driver. Cluster %s lies %.0f um from %s, the driver of "
                     "the clock leaf %s, which has %d of the %d sinks that the fanout limit allows. The "
                     "tapped nets are the outputs of %s, which that leaf clocks, and they and the leaf are "
                     "routed no higher than %s." % (choice["cluster"], choice["distance"], choice["driver"],
                                                    leaf, choice["sinks"], chooser.limit, ", ".join(names),
                                                    args.top_layer))
    lines += spare_rows([(flop, "scan_flop", "test sink on the leaf, output open"),
                         (gate, "nand2", "test gate, output open")]) + [""]
    rows = [(flop, CLOCK_PIN, ties[flop][CLOCK_PIN], leaf, "clock leaf with free sinks"),
            (flop, DATA_PIN, ties[flop][DATA_PIN], taps[0], names[0])]
    for pin, net, name in zip(choice["gate_pins"], taps[1:], names[1:]):
        rows.append((gate, pin, ties[gate][pin], net, name))
    lines += pin_rows(rows)
    written = [write_list(args.out, "changes.txt", lines)]

    # Bad change: one read-path load inverted
    load, load_pin, read_register = choice["read"]
    name, net = names[choice["inverted"]], taps[choice["inverted"]]
    inverter_input = chooser.input_pins(inverter)[0]
    inverted = chooser.eco_net(name)
    lines = banner("function_change.txt", "Bad change: one load of %s inverted" % name, source)
    lines += comment("%s now reads %s inverted. The gate lies on the read path to %s, so the layout no "
                     "longer matches the RTL and the equivalence check must refute it." % (load, name,
                                                                                         read_register))
    lines += spare_rows([(inverter, "inverter", "%s inverted" % name)]) + [""]
    lines += pin_rows([(inverter, inverter_input, ties[inverter][inverter_input], net, name),
                       (inverter, chooser.output_pin(inverter), "-", inverted, "inverted"),
                       (load, load_pin, net, inverted, "one load inverted")])
    written.append(write_list(args.out, "function_change.txt", lines))

    # Bad change: a tapped net with wires outside the masks
    gate_pin = choice["gate_pins"][0]
    lines = banner("metal5_net.txt", "Bad change: a tapped net with %s wires" % args.outside_layer, source)
    lines += comment("%s is routed partly on %s. A changed net is routed again as a whole, so tapping it "
                     "would take wires off %s, and the change-list stage must stop before any "
                     "routing." % (metal5, args.outside_layer, args.outside_layer))
    lines += spare_rows([(gate, "nand2", "gate on a net with %s wires" % args.outside_layer)]) + [""]
    lines += pin_rows([(gate, gate_pin, ties[gate][gate_pin], metal5, "net with %s wires" % args.outside_layer)])
    written.append(write_list(args.out, "metal5_net.txt", lines))

    print("test change: %s, the leaf of %s with %d of %d sinks, driven by %s" % (leaf, " ".join(names),
          choice["sinks"], chooser.limit, choice["driver"]))
    print("test change: %s at %.0f um takes %s and %s, tapping %s" % (choice["cluster"], choice["distance"],
          flop, gate, " ".join(taps)))
    print("function change: %s inverts %s at %s/%s, on the path to %s" % (inverter, net, load, load_pin,
          read_register))
    print("metal5 case: %s/%s taps %s, %.0f um from %s" % (gate, gate_pin, metal5, metal5_distance,
          choice["cluster"]))
    print("wrote %s" % " ".join(written))


if __name__ == "__main__":
    main()
