#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py  Placed layout against the floorplan and scan targets
# -----------------------------------------------------------------------------
"""Check a placed difrx DEF and the layout settings against the floorplan.

The level (--level) chooses the block's or the derivative's macro targets.
Exit status 0 means every check passed, 1 that one failed and 2 that the
check could not run.
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from dataclasses import dataclass
from pathlib import Path

# =============================================================================
# Targets
# =============================================================================

UTILIZATION_PCT = 52
ASPECT_MAX = 1.3
COEF_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SIGNAL_LAYERS = ("Metal2", "Metal5")
SUPPLY_LAYER = "TopMetal1"
SRAM_STRAP_LAYER = "Metal5"
CLOCK_PIN_TOLERANCE_UM = 10.0

PIN_EDGES = {
    "west": ["s_axis_*", "clk_mac", "rst_mac_n"],
    "east": ["smp_*"],
    "south": ["reg_*", "scan_en", "scan_in*", "scan_out*"],
    "north": ["clk_core", "scan_clk", "div_sync", "rst_core_n", "test_mode"],
}
PIN_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2", "north": "Metal2"}

PLAIN_FLOPS = ("sg13g2_dfrbp_*", "sg13g2_dfrbpq_*")
SCAN_FLOPS = ("sg13g2_sdfrbp_*", "sg13g2_sdfrbpq_*")

# Pins of the SRAMs lie on the south edge of the unturned macro. These DEF
# orientations put them north or south.
PINS_NORTH = {"FS", "S"}
PINS_SOUTH = {"N", "FN"}

TOLERANCE_UM = 0.01


@dataclass(frozen=True)
class Level:
    rob_macro: str
    rob_count: int
    arrangement: str
    channel_um: float | None
    die_area_goal: bool


# The block's macros stand in facing pairs one channel apart, the
# derivative's one at each core corner. Only the derivative's die is held to
# the limits' die area, because the block's outline is the footprint
# record's, which check-footprint compares.
LEVELS = {
    "difrx": Level("RM_IHPSG13_2P_512x32_c2_bm_bist", 8, "pairs", 80.0, False),
    "difrx_m4": Level("RM_IHPSG13_2P_1024x32_c2_bm_bist", 4, "corners", None, True),
}


# =============================================================================
# Settings
# =============================================================================

def read_make_settings(paths):
    """Variables of make includes read in order, with $(NAME) and the
    environment expanded."""
    raw = {}
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            match = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([?:]?)=\s*(.*)$", line)
            if match and not (match.group(2) == "?" and match.group(1) in raw):
                raw[match.group(1)] = match.group(3).strip()

    def expand(value, depth=0):
        if depth > 10:
            raise ValueError(f"settings nest too deep at {value}")
        return re.sub(r"\$\((\w+)\)",
                      lambda m: expand(raw.get(m.group(1), os.environ.get(m.group(1), "")), depth + 1),
                      value)

    return {name: expand(value) for name, value in raw.items()}


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# =============================================================================
# DEF
# =============================================================================

class Layout:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ValueError(f"{path} has no UNITS DISTANCE")
        self.scale = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.scale for v in die.groups())
        self.rows = [(int(x) / self.scale, int(y) / self.scale, int(count), int(step) / self.scale)
                     for x, y, count, step in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.special = self._special(self._section(text, "SPECIALNETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def _components(self, section):
        found = []
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                found.append({"name": name.replace("\\", ""), "master": master, "status": status,
                              "x": int(x) / self.scale, "y": int(y) / self.scale, "orient": orient})
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name = re.search(r"-\s+(\S+)", entry).group(1)
                found.append({"name": name.replace("\\", ""), "master": None, "status": "UNPLACED"})
        return found

    def _pins(self, section):
        found = {}
        for entry in section.split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not name:
                continue
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            found[name.group(1).replace("\\", "")] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "xy": (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None,
            }
        return found

    def _special(self, section):
        """Straight special wires as (net, layer, x0, y0, x1, y1) boxes."""
        wires = []
        for entry in section.split(";"):
            net = re.search(r"-\s+(\S+)", entry)
            if not net:
                continue
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*"
                    r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", entry):
                half = int(width) / self.scale / 2
                x0, y0 = int(x0) / self.scale, int(y0) / self.scale
                x1 = x0 if x1 == "*" else int(x1) / self.scale
                y1 = y0 if y1 == "*" else int(y1) / self.scale
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                wires.append((net.group(1), layer, *box))
        return wires

    def core(self):
        if not self.rows:
            raise ValueError("the layout has no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[0] + r[2] * r[3] for r in self.rows), max(r[1] for r in self.rows) + 3.78)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE_UM and b[0] < a[2] - TOLERANCE_UM and \
        a[1] < b[3] - TOLERANCE_UM and b[1] < a[3] - TOLERANCE_UM


def near(a, b):
    return abs(a - b) <= TOLERANCE_UM


# =============================================================================
# Checks
# =============================================================================

class Checks:
    def __init__(self):
        self.results = []

    def expect(self, name, passed, detail):
        self.results.append((name, bool(passed), detail))

    def report(self):
        width = max(len(name) for name, _, _ in self.results)
        for name, passed, detail in self.results:
            print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {detail}")
        failed = [name for name, passed, _ in self.results if not passed]
        print(f"floorplan check: {len(self.results) - len(failed)} passed, {len(failed)} failed")
        return not failed


def check_settings(checks, settings, limits, level):
    utilization = float(settings.get("CORE_UTILIZATION", "nan"))
    checks.expect("settings/utilization", utilization == UTILIZATION_PCT,
                  f"CORE_UTILIZATION {utilization:g} %, target {UTILIZATION_PCT} %")
    aspect = float(settings.get("CORE_ASPECT_MAX", "nan"))
    checks.expect("settings/aspect", aspect <= ASPECT_MAX, f"CORE_ASPECT_MAX {aspect:g}, at most {ASPECT_MAX}")
    if level.channel_um is not None:
        channel = float(settings.get("MACRO_CHANNEL", "nan"))
        checks.expect("settings/channel", channel == level.channel_um,
                      f"MACRO_CHANNEL {channel:g} um, target {level.channel_um:g}")
    top = limits.get("routing", {}).get("top_layer", SIGNAL_LAYERS[1])
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    checks.expect("settings/routing_layers", layers == (SIGNAL_LAYERS[0], top),
                  f"{layers[0]} to {layers[1]}, target {SIGNAL_LAYERS[0]} to {top}")
    placer = (settings.get("IO_PLACER_H"), settings.get("IO_PLACER_V"))
    checks.expect("settings/pin_layers", placer == (PIN_LAYERS["west"], PIN_LAYERS["north"]),
                  f"horizontal {placer[0]}, vertical {placer[1]}")


def check_core(checks, layout, synth_area):
    x0, y0, x1, y1 = layout.core()
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    checks.expect("core/aspect", aspect <= ASPECT_MAX + 1e-6,
                  f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    if synth_area is None:
        checks.expect("core/utilization", False, "no synthesis area was given")
        return
    # The outline was sized at this fill at RTL freeze and is frozen since,
    # so a smaller synthesis, as with release 2.0's gates, leaves the core
    # emptier, and only a fill above the sizing is a fault.
    utilization = 100.0 * synth_area / (width * height)
    checks.expect("core/utilization", utilization <= UTILIZATION_PCT + 0.5,
                  f"synthesized cells and macros fill {utilization:.2f} % of the core, "
                  f"at most {UTILIZATION_PCT + 0.5:g} %")


def check_die(checks, layout, limits):
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals or "max" not in goals[0]:
        checks.expect("die/area", False, "the limits give no die_area_um2 goal")
        return
    dx0, dy0, dx1, dy1 = layout.die
    area = (dx1 - dx0) * (dy1 - dy0)
    checks.expect("die/area", area <= goals[0]["max"],
                  f"{dx1 - dx0:.2f} x {dy1 - dy0:.2f} um, {area:,.0f} um2, at most {goals[0]['max']:,} um2")


def pin_side(orient):
    return "north" if orient in PINS_NORTH else "south" if orient in PINS_SOUTH else "sideways"


def check_pairs(checks, rob, boxes, core, channel_um):
    """The same column at a corner, the lower with pins north and the upper
    with pins south, one channel apart."""
    x0, y0, x1, y1 = core
    corners = []
    for column in (x0, x1):
        for row in (y0, y1):
            corners.append((column, row))
    problems = []
    for index, (column, row) in enumerate(corners):
        pair = [c for c in rob
                if near(boxes[c["name"]][0], column) or near(boxes[c["name"]][2], column)]
        pair = [c for c in pair
                if (row == y0 and boxes[c["name"]][1] < (y0 + y1) / 2) or
                   (row == y1 and boxes[c["name"]][3] > (y0 + y1) / 2)]
        corner = f"{'south' if row == y0 else 'north'}_{'west' if column == x0 else 'east'}"
        if len(pair) != 2:
            problems.append(f"{corner}: {len(pair)} macros")
            continue
        lower, upper = sorted(pair, key=lambda c: boxes[c["name"]][1])
        gap = boxes[upper["name"]][1] - boxes[lower["name"]][3]
        if lower["orient"] not in PINS_NORTH or upper["orient"] not in PINS_SOUTH:
            problems.append(f"{corner}: orientations {lower['orient']}/{upper['orient']} do not face")
        if not near(gap, channel_um):
            problems.append(f"{corner}: channel {gap:.2f} um")
        flush_y = near(boxes[lower["name"]][1], y0) if row == y0 else near(boxes[upper["name"]][3], y1)
        flush_x = all(near(boxes[c["name"]][0], x0) if column == x0 else near(boxes[c["name"]][2], x1)
                      for c in pair)
        if not (flush_x and flush_y):
            problems.append(f"{corner}: not flush with the core")
    checks.expect("macros/pairs", not problems,
                  "four facing pairs flush at the corners" if not problems else "; ".join(problems))


def check_corners(checks, rob, boxes, core):
    """One macro flush with both core edges at each corner, the south ones
    with pins north and the north ones with pins south."""
    x0, y0, x1, y1 = core
    problems = []
    for column in (x0, x1):
        for row in (y0, y1):
            corner = f"{'south' if row == y0 else 'north'}_{'west' if column == x0 else 'east'}"
            found = [c for c in rob
                     if (near(boxes[c["name"]][0], x0) if column == x0 else near(boxes[c["name"]][2], x1)) and
                        (near(boxes[c["name"]][1], y0) if row == y0 else near(boxes[c["name"]][3], y1))]
            if len(found) != 1:
                problems.append(f"{corner}: {len(found)} macros flush with the corner")
                continue
            toward = "north" if row == y0 else "south"
            if pin_side(found[0]["orient"]) != toward:
                problems.append(f"{corner}: {found[0]['name']} {found[0]['orient']} has pins "
                                f"{pin_side(found[0]['orient'])}")
    checks.expect("macros/corners", not problems,
                  "one macro flush at each corner, pins toward the middle band" if not problems
                  else "; ".join(problems))


def check_macros(checks, layout, sizes, halo, level):
    x0, y0, x1, y1 = layout.core()
    rob = sorted((c for c in layout.components if c["master"] == level.rob_macro), key=lambda c: c["name"])
    coef = [c for c in layout.components if c["master"] == COEF_MACRO]
    checks.expect("macros/count", len(rob) == level.rob_count and len(coef) == 1,
                  f"{len(rob)} reorder-buffer and {len(coef)} coefficient macros")
    if len(rob) != level.rob_count or len(coef) != 1:
        return []
    macros = rob + coef
    boxes = {c["name"]: box_of(c, sizes) for c in macros}

    fixed = [c["name"] for c in macros if c["status"] not in ("FIXED", "FIRM")]
    checks.expect("macros/fixed", not fixed, "all fixed" if not fixed else f"movable: {', '.join(fixed)}")

    outside = [n for n, b in boxes.items()
               if b[0] < x0 - TOLERANCE_UM or b[1] < y0 - TOLERANCE_UM or
               b[2] > x1 + TOLERANCE_UM or b[3] > y1 + TOLERANCE_UM]
    checks.expect("macros/inside_core", not outside, "inside" if not outside else f"outside: {', '.join(outside)}")

    clashes = [f"{a} {b}" for i, a in enumerate(boxes) for b in list(boxes)[i + 1:]
               if overlap(boxes[a], boxes[b])]
    checks.expect("macros/overlap", not clashes, "none" if not clashes else "; ".join(clashes))

    if level.arrangement == "pairs":
        check_pairs(checks, rob, boxes, (x0, y0, x1, y1), level.channel_um)
    else:
        check_corners(checks, rob, boxes, (x0, y0, x1, y1))

    coef_box = boxes[coef[0]["name"]]
    rob_x1 = max(b[2] for n, b in boxes.items() if b[0] < (x0 + x1) / 2 and n != coef[0]["name"])
    rob_x0 = min(b[0] for n, b in boxes.items() if b[0] > (x0 + x1) / 2 and n != coef[0]["name"])
    coef_ok = (coef[0]["orient"] in PINS_NORTH and near(coef_box[1], y0) and
               coef_box[0] >= rob_x1 - TOLERANCE_UM and coef_box[2] <= rob_x0 + TOLERANCE_UM)
    checks.expect("macros/coefficient", coef_ok,
                  f"{coef[0]['orient']} at ({coef_box[0]:.2f}, {coef_box[1]:.2f}), pins "
                  f"{'north' if coef[0]['orient'] in PINS_NORTH else 'south'}")

    # Keep-outs: no standard cell within the halo of a macro.
    halo_x, halo_y = halo
    intruders = []
    for cell in layout.components:
        if cell["master"] in (level.rob_macro, COEF_MACRO) or cell["master"] not in sizes:
            continue
        cell_box = box_of(cell, sizes)
        for name, b in boxes.items():
            keep_out = (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)
            if overlap(cell_box, keep_out):
                intruders.append(f"{cell['name']} at {name}")
                break
    checks.expect("macros/keep_out", not intruders,
                  f"no cell within {halo_x:g} x {halo_y:g} um" if not intruders
                  else f"{len(intruders)} cells, such as {', '.join(intruders[:3])}")
    return boxes


def check_pins(checks, layout, boxes):
    dx0, dy0, dx1, dy1 = layout.die
    x0, y0, x1, y1 = layout.core()
    signal_pins = {n: p for n, p in layout.pins.items() if p["use"] not in ("POWER", "GROUND")}

    def edge_of(xy):
        x, y = xy
        distances = {"west": x - dx0, "east": dx1 - x, "south": y - dy0, "north": dy1 - y}
        return min(distances, key=distances.get)

    wrong, unplaced, layers, unknown = [], [], [], []
    for name, pin in sorted(signal_pins.items()):
        edges = [e for e, patterns in PIN_EDGES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not edges:
            unknown.append(name)
            continue
        if pin["xy"] is None:
            unplaced.append(name)
            continue
        edge = edge_of(pin["xy"])
        if edge != edges[0]:
            wrong.append(f"{name} {edge}")
        if pin["layer"] != PIN_LAYERS[edges[0]]:
            layers.append(f"{name} {pin['layer']}")
    checks.expect("pins/known", not unknown, "every port has an edge" if not unknown
                  else f"no edge for {', '.join(unknown)}")
    checks.expect("pins/placed", not unplaced, f"{len(signal_pins)} placed" if not unplaced
                  else f"unplaced: {', '.join(unplaced[:5])}")
    checks.expect("pins/edges", not wrong, "every pin on its edge" if not wrong
                  else f"{len(wrong)} off their edge, such as {', '.join(wrong[:5])}")
    checks.expect("pins/layers", not layers, "Metal3 west and east, Metal2 north and south" if not layers
                  else f"{len(layers)} on other layers, such as {', '.join(layers[:5])}")

    clock = signal_pins.get("clk_core")
    if clock and clock["xy"]:
        offset = clock["xy"][0] - (x0 + x1) / 2
        checks.expect("pins/clk_core", abs(offset) <= CLOCK_PIN_TOLERANCE_UM,
                      f"{offset:+.2f} um from the middle of the north edge")

    # Pins must stay clear of the macros' spans along their edge.
    if boxes:
        blocked = []
        for name, pin in signal_pins.items():
            if not pin["xy"]:
                continue
            x, y = pin["xy"]
            edge = edge_of(pin["xy"])
            for macro, b in boxes.items():
                along_x = edge in ("north", "south") and b[0] - TOLERANCE_UM < x < b[2] + TOLERANCE_UM
                along_y = edge in ("west", "east") and b[1] - TOLERANCE_UM < y < b[3] + TOLERANCE_UM
                touches = (edge == "south" and near(b[1], y0)) or (edge == "north" and near(b[3], y1)) or \
                          (edge == "west" and near(b[0], x0)) or (edge == "east" and near(b[2], x1))
                if touches and (along_x or along_y):
                    blocked.append(f"{name} behind {macro}")
        checks.expect("pins/clear_of_macros", not blocked, "no pin behind a macro" if not blocked
                      else f"{len(blocked)}, such as {', '.join(blocked[:3])}")


def check_supply(checks, layout, boxes):
    supply_pins = {n: p for n, p in layout.pins.items() if p["use"] in ("POWER", "GROUND")}
    layers = sorted({p["layer"] for p in supply_pins.values()})
    checks.expect("supply/pins", supply_pins and layers == [SUPPLY_LAYER],
                  f"{len(supply_pins)} supply pins on {', '.join(map(str, layers)) or 'nothing'}")
    top2 = [w for w in layout.special if w[1] == "TopMetal2"]
    checks.expect("supply/no_topmetal2", not top2, "nothing on TopMetal2" if not top2
                  else f"{len(top2)} wires on TopMetal2")
    missing = []
    for name, b in (boxes or {}).items():
        for net in ("VDD", "VSS"):
            straps = [w for w in layout.special
                      if w[0] == net and w[1] == SRAM_STRAP_LAYER and overlap(w[2:], b)]
            if len(straps) < 2:
                missing.append(f"{name} {net}")
    checks.expect("supply/sram_straps", boxes and not missing,
                  f"{SRAM_STRAP_LAYER} straps of both supplies cross every SRAM" if not missing
                  else f"too few straps: {', '.join(missing[:4])}")


def check_scan(checks, layout):
    plain = [c["name"] for c in layout.components
             if c["master"] and any(fnmatch.fnmatchcase(c["master"], p) for p in PLAIN_FLOPS)]
    scan = [c for c in layout.components
            if c["master"] and any(fnmatch.fnmatchcase(c["master"], p) for p in SCAN_FLOPS)]
    checks.expect("scan/flops", not plain and scan,
                  f"{len(scan)} scan flops, {len(plain)} plain" +
                  (f", such as {', '.join(plain[:3])}" if plain else ""))


def check_placement(checks, layout):
    unplaced = [c["name"] for c in layout.components if c["status"] == "UNPLACED"]
    checks.expect("cells/placed", not unplaced, f"{len(layout.components)} placed" if not unplaced
                  else f"{len(unplaced)} unplaced, such as {', '.join(unplaced[:3])}")


def synthesized_area(report):
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "total":
            return float(fields[2])
    raise ValueError(f"{report} has no total line")


# =============================================================================
# Command line
# =============================================================================

class Setup:
    """Settings, limits and macro sizes of one level."""

    def __init__(self, level_name, config_paths, limits_path):
        self.level = LEVELS[level_name]
        self.settings = read_make_settings(config_paths)
        # A level run on another level's settings would judge the wrong macros.
        if self.settings.get("ROB_MACRO") != self.level.rob_macro:
            raise ValueError(f"the settings name ROB_MACRO {self.settings.get('ROB_MACRO')}, "
                             f"level {level_name} has {self.level.rob_macro}")
        self.limits = tomllib.loads(Path(limits_path).read_text())
        lefs = [self.settings["TECH_LEF"], self.settings["SC_LEF"]] + self.settings["ADDITIONAL_LEFS"].split()
        self.sizes = macro_sizes(lefs)
        self.halo = tuple(float(v) for v in self.settings["MACRO_PLACE_HALO"].split())

    def check_layout(self, checks, layout):
        if self.level.die_area_goal:
            check_die(checks, layout, self.limits)
        boxes = check_macros(checks, layout, self.sizes, self.halo, self.level)
        check_pins(checks, layout, boxes)
        check_supply(checks, layout, boxes)


def run(def_path, setup, synth_report):
    layout = Layout(def_path)
    checks = Checks()
    check_settings(checks, setup.settings, setup.limits, setup.level)
    check_core(checks, layout, synthesized_area(synth_report) if synth_report else None)
    setup.check_layout(checks, layout)
    check_scan(checks, layout)
    check_placement(checks, layout)
    return checks.report()


def reduce_layout(def_path, out_path, sizes, rob_macro):
    """Write a small DEF for the test cases: rows, macros, pins and the SRAM
    straps."""
    text = Path(def_path).read_text()
    layout = Layout(def_path)
    macros = [c for c in layout.components if c["master"] in (rob_macro, COEF_MACRO)]
    boxes = [box_of(c, sizes) for c in macros]
    scale = layout.scale

    head = text[:text.index("\nROW ")].strip()
    rows = re.findall(r"^ROW .*$", text, re.M)
    pins = [entry.strip() for entry in Layout._section(text, "PINS").split(";") if entry.strip()]
    nets = []
    for net in ("VDD", "VSS"):
        straps = [w for w in layout.special
                  if w[0] == net and w[1] == SRAM_STRAP_LAYER and any(overlap(w[2:], b) for b in boxes)]
        lines = []
        for index, (_, layer, x0, y0, x1, y1) in enumerate(straps):
            width = round((y1 - y0) * scale)
            y = round((y0 + y1) / 2 * scale)
            lines.append(f"{'+ ROUTED' if index == 0 else 'NEW'} {layer} {width} + SHAPE STRIPE "
                         f"( {round(x0 * scale)} {y} ) ( {round(x1 * scale)} * )")
        nets.append(f"- {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n    " +
                    "\n    ".join(lines))

    with open(out_path, "w") as out:
        out.write(f"# expect: pass\n# Reduced by check_floorplan.py --reduce from {Path(def_path).name}.\n")
        out.write(head + "\n" + "\n".join(rows) + "\n\n")
        out.write(f"COMPONENTS {len(macros)} ;\n")
        for c in macros:
            name = c["name"].replace("/", "\\/")
            out.write(f"  - {name} {c['master']} + {c['status']} "
                      f"( {round(c['x'] * scale)} {round(c['y'] * scale)} ) {c['orient']} ;\n")
        out.write("END COMPONENTS\n\n")
        out.write(f"PINS {len(pins)} ;\n" + "".join(f"  {p} ;\n" for p in pins) + "END PINS\n\n")
        out.write(f"SPECIALNETS {len(nets)} ;\n" + "".join(f"  {n} ;\n" for n in nets) +
                  "END SPECIALNETS\n\nEND DESIGN\n")


def self_test(folder, setup):
    """Each case must fail with the checks named in its first line."""
    cases = sorted(Path(folder).glob("*.def"))
    if not cases:
        print(f"no cases in {folder}")
        return False
    ok = True
    for case in cases:
        first = case.read_text().splitlines()[0]
        expected = re.match(r"#\s*expect:\s*(.*)", first)
        if not expected:
            print(f"{case}: first line names no expected result")
            ok = False
            continue
        wanted = expected.group(1).split()
        print(f"--- {case.name}")
        checks = Checks()
        layout = Layout(case)
        check_settings(checks, setup.settings, setup.limits, setup.level)
        area = re.search(r"^#\s*synth-area:\s*([0-9.]+)", case.read_text(), re.M)
        if area:
            check_core(checks, layout, float(area.group(1)))
        setup.check_layout(checks, layout)
        checks.report()
        failed = sorted(name for name, passed, _ in checks.results if not passed)
        if wanted == ["pass"]:
            good = not failed
        else:
            good = sorted(wanted) == failed
        print(f"{'as expected' if good else 'NOT as expected'}: wanted {' '.join(wanted)}, "
              f"failed {' '.join(failed) or 'nothing'}")
        ok &= good
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", help="placed DEF")
    parser.add_argument("--level", default="difrx", choices=sorted(LEVELS), help="the block or a derivative")
    parser.add_argument("--config", nargs="+", default=["flow/config.mk"],
                        help="layout settings, read in order")
    parser.add_argument("--limits", help="the specification's limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--synth-report", help="cell and area table of the synthesis")
    parser.add_argument("--self-test", metavar="FOLDER", help="run the bad and good cases in FOLDER")
    parser.add_argument("--reduce", metavar="OUT", help="write a small DEF of --def for a test case")
    args = parser.parse_args()
    if not (args.def_path or args.self_test):
        parser.error("--def or --self-test is needed")
    try:
        setup = Setup(args.level, args.config, args.limits or f"signoff/{args.level}.limits.toml")
        if args.reduce:
            reduce_layout(args.def_path, args.reduce, setup.sizes, setup.level.rob_macro)
            return 0
        if args.self_test:
            return 0 if self_test(args.self_test, setup) else 1
        return 0 if run(args.def_path, setup, args.synth_report) else 1
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"floorplan check could not run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
