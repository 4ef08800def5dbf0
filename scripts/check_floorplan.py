#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
from collections import Counter
import sys
from pathlib import Path

UTILIZATION_TARGET = 46.0
UTILIZATION_TOLERANCE = 2.0

PIN_EDGES = {
    "west": [r"smp_\w+", r"refl_in_\w+"],
    "east": [r"refl_out_\w+", r"alert_\w+"],
    "north": [r"pclk", r"presetn", r"paddr", r"psel", r"penable", r"pwrite", r"pwdata", r"prdata",
              r"pready", r"pslverr"],
    "south": [r"clk", r"rst_n", r"scan_en", r"test_mode", r"scan_in", r"scan_out"],
}
SUPPLY_EDGES = {"west", "east"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SPARE_SHARE = (1.0, 1.5)
SPARE_NAME = re.compile(r"(spare_\d{2,})_")

# DEF orientation of R0, MX and R90
UPRIGHT, MIRRORED, TURNED = "N", "FS", "W"


class CheckError(Exception):
    pass


def read_config(path):
    """Plain variables of a make include."""
    values = {}
    # Make joins a line ending in a backslash with the next, the white space
    # around the break becoming one space, before it strips comments.
    text = re.sub(r"[ \t]*\\\n[ \t]*", " ", Path(path).read_text())
    for raw in text.splitlines():
        line = raw.split("#", 1)[0].strip()
        setting = re.match(r"(\w+)\s*(\?=|:=|=)\s*(.*)", line)
        if setting:
            values[setting.group(1)] = setting.group(3).strip()
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_lef_pins(paths):
    """Class and signal pins (direction, shapes) of each cell."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", match.group(2), re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = [tuple(float(value) for value in rect.split())
                         for rect in re.findall(r"RECT\s+([^;]*);", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", rects)
            cells[match.group(1)] = {"class": kind.group(1) if kind else "CORE", "pins": pins}
    return cells


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("DEF has no units or die area")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [], "components": {},
              "pins": {}, "nets": {}}

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    for entry in section(text, "COMPONENTS").split(";"):
        head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if place:
            status, x, y, orient = place.groups()
            design["components"][head.group(1)] = (head.group(2), status, int(x) / scale, int(y) / scale, orient)
        else:
            design["components"][head.group(1)] = (head.group(2), "UNPLACED", 0.0, 0.0, "N")

    for entry in section(text, "PINS").split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s+PORT", entry):
            point = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not point:
                continue
            px, py = int(point.group(1)), int(point.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.append((layer, (px + int(x1)) / scale, (py + int(y1)) / scale,
                               (px + int(x2)) / scale, (py + int(y2)) / scale))
        design["pins"][head.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    nets = section(text, "NETS")
    for entry in nets.split(";"):
        head = re.search(r"-\s+(\S+)", entry)
        if not head:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
        design["nets"][head.group(1)] = {"connections": connections, "layers": layers}

    design["blockages"] = []
    if re.search(r"^BLOCKAGES\s", text, re.M):
        for entry in section(text, "BLOCKAGES").split(";"):
            layer = re.match(r"\s*-\s+LAYER\s+(\S+)", entry)
            if not layer:
                continue
            for x1, y1, x2, y2 in re.findall(
                    r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append((layer.group(1), int(x1) / scale, int(y1) / scale,
                                            int(x2) / scale, int(y2) / scale))
    return design


def component_box(component, sizes):
    master, _, x, y, orient = component
    width, height, _ = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def pin_edge(shapes, die):
    lx, ly, ux, uy = die
    edges = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= lx + 1e-6:
            edges.add("west")
        elif x2 >= ux - 1e-6:
            edges.add("east")
        elif y1 <= ly + 1e-6:
            edges.add("south")
        elif y2 >= uy - 1e-6:
            edges.add("north")
        else:
            edges.add("inside")
    return edges


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+flops\s+(\d+)\s+lockups\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(4), match.group(5))
    return chains


BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__sdlclkp_\d+$")


def buffered_nets(design, net_of, start, forward, depth=40):
    """Nets that a net meets through buffers and inverters, each with its parity."""
    seen = {(start, 0)}
    frontier = [(start, 0)]
    for _ in range(depth):
        following = []
        for net, parity in frontier:
            for inst, pin in design["nets"][net]["connections"]:
                master = design["components"].get(inst, ("",))[0]
                if BUFFER.search(master):
                    entry, other, flip = "A", "X", 0
                elif INVERTER.search(master):
                    entry, other, flip = "A", "Y", 1
                else:
                    continue
                if pin != (entry if forward else other):
                    continue
                step = net_of.get((inst, other if forward else entry))
                if step is not None and (step, parity ^ flip) not in seen:
                    seen.add((step, parity ^ flip))
                    following.append((step, parity ^ flip))
        frontier = following
    return seen


def reaches(design, net_of, port, target, forward):
    """Whether a port meets a pin through buffers and an even number of inverters.

    Timing repair splits scan-out nets into inverter pairs, some of which also
    feed functional logic, so the walk follows every buffer and inverter.
    """
    start = net_of.get(("PIN", port))
    if start is None:
        return False
    return any(parity == 0 and target in design["nets"][net]["connections"]
               for net, parity in buffered_nets(design, net_of, start, forward))


def check_clock_gates(design, net_of, fail, notes):
    """Every clock gate's test enable is scan_en, through buffers and an even number of inverters.

    Synthesis drives the RTL gates through an inverter pair, and the flow
    buffers scan_en after placement, so the walk goes back from the pin
    through both to the port.
    """
    components = design["components"]
    gates = sorted(name for name, component in components.items() if CLOCK_GATE.search(component[0]))
    port_net = net_of.get(("PIN", "scan_en"))
    if port_net is None:
        if gates:
            fail("clock gates", f"the DEF has {len(gates)} clock gates but no net on the scan_en port")
        else:
            notes.append("clock gates: none")
        return
    stages = {}
    for name, component in components.items():
        if BUFFER.search(component[0]):
            output = net_of.get((name, "X"))
        elif INVERTER.search(component[0]):
            output = net_of.get((name, "Y"))
        else:
            continue
        if output is not None:
            stages[output] = (name, bool(INVERTER.search(component[0])))

    for gate in gates:
        enable = net_of.get((gate, "SCE"))
        if enable is None:
            fail("clock gates", f"the test enable of {gate} is on no net")
            continue
        net, inverted, seen = enable, False, set()
        while net is not None and net != port_net and net not in seen and net in stages:
            seen.add(net)
            cell, inverts = stages[net]
            inverted ^= inverts
            net = net_of.get((cell, "A"))
        if net != port_net:
            stop = f", and the walk back stops at {net}" if net not in (None, enable) else ""
            fail("clock gates", f"the test enable of {gate} is on {enable}, which is not scan_en or its "
                 f"buffer tree{stop}")
        elif inverted:
            fail("clock gates", f"the test enable of {gate} is scan_en inverted")
    notes.append(f"clock gates: {len(gates)}, each with its test enable checked against scan_en")


def check_macro_places(design, reference_path, sizes, fail, notes):
    """Every macro stands where it stands in the reference DEF, with the same master and orientation."""
    reference = read_def(reference_path)

    def macros_of(components):
        return {name: component for name, component in components.items()
                if component[0] in sizes and sizes[component[0]][2] == "BLOCK"}

    wanted = macros_of(reference["components"])
    placed = macros_of(design["components"])
    if not wanted:
        fail("macro places", f"{reference_path} holds no macro")
    for name, before in sorted(wanted.items()):
        now = placed.get(name)
        if now is None:
            fail("macro places", f"{name} of {reference_path} is not in the DEF")
        elif now[0] != before[0]:
            fail("macro places", f"{name} is a {now[0]}, but a {before[0]} in {reference_path}")
        elif now[2:] != before[2:]:
            fail("macro places", f"{name} stands at ({now[2]:.3f}, {now[3]:.3f}) {now[4]}, not at "
                 f"({before[2]:.3f}, {before[3]:.3f}) {before[4]} as in {reference_path}")
    for name in sorted(set(placed) - set(wanted)):
        fail("macro places", f"{name} is not a macro of {reference_path}")
    notes.append(f"macro places: {len(wanted)} macros as in {reference_path}")


def read_spare_groups(path):
    """Groups of the spare-cell report, by name."""
    groups = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"group\s+(spare_\d{2,})\s+(\d+)\s+(-?\d+(?:\.\d*)?)\s+(-?\d+(?:\.\d*)?)"
                             r"\s+\S+\s+[\d.]+", line)
        if not match:
            raise CheckError(f"line {number} of {path} is not a group line: {line}")
        name, cells, x, y = match.groups()
        if name in groups:
            raise CheckError(f"{path} lists {name} twice")
        # The report rounds the place (to 0.1 um), so it holds to half its
        # last digit.
        digits = max(len(value.partition(".")[2]) for value in (x, y))
        groups[name] = {"cells": int(cells), "x": float(x), "y": float(y),
                        "tolerance": max(0.01, 0.5 * 10 ** -digits) + 1e-6}
    if not groups:
        raise CheckError(f"{path} lists no group")
    return groups


def placed_shape(component, sizes, rect):
    master, _, x, y, orient = component
    width, height, _ = sizes[master]
    if orient not in ("N", "S", "FN", "FS"):
        return component_box(component, sizes)
    lx, ly, ux, uy = rect
    if orient in ("S", "FN"):
        lx, ux = width - ux, width - lx
    if orient in ("S", "FS"):
        ly, uy = height - uy, height - ly
    return (x + lx, y + ly, x + ux, y + uy)


def check_spares(args, config, design, start, sizes, net_of, fail, notes):
    try:
        groups = read_spare_groups(args.spares)
    except (CheckError, OSError, ValueError) as error:
        fail("spares", f"no spare groups to check: {error}")
        return
    unset = [name for name in ("SPARE_GROUP_CELLS", "SPARE_TIE_CELL", "SPARE_GROUP_SPAN") if not config.get(name)]
    if unset:
        fail("spares", f"{args.config} does not set {' '.join(unset)}")
        return
    tie_master = config["SPARE_TIE_CELL"]
    span = float(config["SPARE_GROUP_SPAN"])
    # Flops are in the layout as their scan twins
    group_masters = [re.sub(r"__(df\w+)$", r"__s\1", name) for name in config["SPARE_GROUP_CELLS"].split()]
    flop_masters = set(group_masters) - set(config["SPARE_GROUP_CELLS"].split())
    wanted = Counter(group_masters + [tie_master])
    cells = read_lef_pins(args.lef)
    for master in wanted:
        if master not in cells:
            fail("spares", f"no LEF pins for {master}")
            return

    components = design["components"]
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    used = set()
    if args.spares_used:
        with open(args.spares_used) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    if len(words) < 2 or words[1] not in spares:
                        fail("spares", f"{args.spares_used}: '{line.strip()}' names no spare cell of the DEF")
                        continue
                    used.add(words[1])
        if not used:
            fail("spares", f"{args.spares_used} lists no used spare")
    members = {}
    unlisted = []
    for name, component in sorted(spares.items()):
        group = SPARE_NAME.match(name)
        if group and group.group(1) in groups:
            members.setdefault(group.group(1), {})[name] = component
        else:
            unlisted.append(name)
    if unlisted:
        fail("spares", f"{len(unlisted)} spare cells belong to no group of the report, such as {unlisted[0]}")

    blockages = [shape[1:] for shape in design["blockages"] if shape[0] == "met1"]
    # Repair after the clock tree leaves the scan_en tree 19 stages deep,
    # past the depth of the scan-out walk.
    trees = {}
    for port in ("clk", "scan_en"):
        start_net = net_of.get(("PIN", port))
        walk = buffered_nets(design, net_of, start_net, True, depth=64) if start_net else set()
        trees[port] = {net for net, parity in walk if not parity}

    for group, report in sorted(groups.items()):
        cells_of_group = members.get(group, {})
        if not cells_of_group:
            fail("spares", f"{group} of the report is not in the DEF")
            continue

        # Masters
        found = Counter(component[0] for component in cells_of_group.values())
        if found != wanted:
            lacking = sorted((wanted - found).elements())
            extra = sorted((found - wanted).elements())
            parts = [f"lacks {' '.join(lacking)}"] if lacking else []
            parts += [f"has {' '.join(extra)} too"] if extra else []
            fail("spares", f"{group} {' and '.join(parts)}")
        if report["cells"] != sum(wanted.values()):
            fail("spares", f"the report gives {group} {report['cells']} cells, the configuration "
                 f"{sum(wanted.values())}")

        # Place
        loose = [name for name, component in sorted(cells_of_group.items()) if component[1] != "FIXED"]
        if loose:
            fail("spares", f"{len(loose)} cells of {group} are not FIXED, such as {loose[0]} "
                 f"({cells_of_group[loose[0]][1]})")
        low_x = min(component[2] for component in cells_of_group.values())
        low_y = min(component[3] for component in cells_of_group.values())
        if abs(low_x - report["x"]) > report["tolerance"] or abs(low_y - report["y"]) > report["tolerance"]:
            fail("spares", f"{group} starts at ({low_x:.2f}, {low_y:.2f}), not at ({report['x']:g}, "
                 f"{report['y']:g}) of the report")
        for name, component in sorted(cells_of_group.items()):
            box = component_box(component, sizes)
            if box[2] > low_x + span + 1e-6 or box[3] > low_y + 2 * (box[3] - box[1]) + 1e-6:
                fail("spares", f"{name} stands outside the {span:g} um by two rows of {group}")
            before = start["components"].get(name)
            if start is not design and before and before[2:] != component[2:]:
                fail("spares", f"{name} moved from ({before[2]:.2f}, {before[3]:.2f}) {before[4]} to "
                     f"({component[2]:.2f}, {component[3]:.2f}) {component[4]}")

        # Tie nets
        low, high = f"{group}_low", f"{group}_high"
        for net in (low, high):
            if net not in design["nets"]:
                fail("spares", f"{group} has no net {net}")
                continue
            foreign = [f"{inst} {pin}" for inst, pin in design["nets"][net]["connections"]
                       if inst not in cells_of_group]
            if foreign:
                fail("spares", f"{net} also holds {len(foreign)} pins of other cells, such as {foreign[0]}")
        tie = f"{group}_tie"
        if tie not in cells_of_group or cells_of_group[tie][0] != tie_master:
            fail("spares", f"{group} has no tie cell {tie} of {tie_master}")
        elif net_of.get((tie, "LO")) != low or net_of.get((tie, "HI")) != high:
            fail("spares", f"{tie} does not drive {low} from LO and {high} from HI")

        # Pins
        untied = []
        for name, component in sorted(cells_of_group.items()):
            master = component[0]
            if master == tie_master or master not in cells:
                continue
            cell_box = component_box(component, sizes)
            near = [rect for rect in blockages if overlap(rect, cell_box)]
            for pin, (direction, rects) in sorted(cells[master]["pins"].items()):
                net = net_of.get((name, pin))
                if name in used:
                    # A used spare drives a net, and its output's blockage is lifted
                    shapes = [placed_shape(component, sizes, rect) for rect in rects] or [cell_box]
                    if direction == "OUTPUT" and net is None:
                        fail("spares", f"the used spare {name} drives no net from {pin}")
                    if direction == "OUTPUT" and any(overlap(rect, shape) for rect in near for shape in shapes):
                        fail("spares", f"a met1 blockage still covers the output {name} {pin} of a used spare")
                    continue
                if direction == "INPUT" and pin not in ("CLK", "SCD", "SCE"):
                    if net != (high if pin == "RESET_B" else low):
                        untied.append(f"{name} {pin} on {net or 'no net'}")
                elif direction == "OUTPUT" and master not in flop_masters:
                    if net is not None:
                        fail("spares", f"the open output {name} {pin} is on net {net}")
                    shapes = [placed_shape(component, sizes, rect) for rect in rects] or [cell_box]
                    if not any(overlap(rect, shape) for rect in near for shape in shapes):
                        fail("spares", f"no met1 blockage covers the open output {name} {pin}")
            if master in flop_masters:
                output = net_of.get((name, "Q"))
                driven = buffered_nets(design, net_of, output, True) if output else set()
                if not any(pin == "SCD" or (inst == "PIN" and pin.startswith("scan_out"))
                           for net, _ in driven for inst, pin in design["nets"][net]["connections"]):
                    fail("spares", f"{name} Q reaches no scan input, so the flop is in no chain")
                if net_of.get((name, "CLK")) not in trees["clk"]:
                    fail("spares", f"{name} CLK is not on the tree of clk")
                if net_of.get((name, "SCE")) not in trees["scan_en"]:
                    fail("spares", f"{name} SCE is not on the tree of scan_en")
        if untied:
            fail("spares", f"{len(untied)} inputs of {group} are off its tie nets, such as {untied[0]}")

    if start is not design:
        removed = sorted(name for name in start["components"] if name.startswith("spare_") and name not in components)
        if removed:
            fail("spares", f"{len(removed)} spare cells of the start DEF are gone, such as {removed[0]}")

    # Share of the standard cells, without taps and fill
    counted = [name for name, component in components.items() if sizes[component[0]][2] != "BLOCK"
               and not cells.get(component[0], {}).get("class", "CORE").endswith(("WELLTAP", "SPACER"))]
    share = 100 * len(spares) / len(counted) if counted else 0.0
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        fail("spares", f"{len(spares)} spare cells are {share:.2f}% of {len(counted)} standard cells, not "
             f"{SPARE_SHARE[0]:g}% to {SPARE_SHARE[1]:g}%")
    notes.append(f"spares: {len(groups)} groups, {len(spares)} cells, {share:.2f}% of {len(counted)} standard "
                 f"cells without taps and fill{f', {len(used)} of them used' if used else ''}")


def check(args):
    failures = []
    notes = []

    def fail(rule, message):
        failures.append(f"FAIL {rule}: {message}")

    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    die = design["die"]
    components = design["components"]

    def setting(name):
        if name not in config:
            raise CheckError(f"{args.config} does not set {name}")
        return float(config[name])

    for name, component in components.items():
        if component[0] not in sizes:
            raise CheckError(f"no LEF size for {component[0]} ({name})")

    macros = {name: component for name, component in components.items() if sizes[component[0]][2] == "BLOCK"}
    cells = {name: component for name, component in components.items() if sizes[component[0]][2] != "BLOCK"}
    if not macros:
        fail("macros", "the DEF holds no macro")
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 2.72)

    # Starting utilization: standard cells with scan flops and taps, plus macros, over the core
    start = read_def(args.start_def) if args.start_def else design
    area = 0.0
    for component in start["components"].values():
        if component[0] not in sizes:
            raise CheckError(f"no LEF size for {component[0]}")
        width, height, _ = sizes[component[0]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * area / core_area
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        fail("utilization", f"{utilization:.1f}% is not within {UTILIZATION_TOLERANCE:g} points of "
             f"{UTILIZATION_TARGET:g}%")
    notes.append(f"utilization {utilization:.1f}% of a {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um core")

    # Keep-outs, strips and gaps
    halo = setting("MACRO_HALO")
    strip = setting("MACRO_STRIP")
    gap = setting("MACRO_GAP")
    flush = strip + setting("SRAM_PIN_GRID") + 0.5
    boxes = {name: component_box(component, sizes) for name, component in macros.items()}
    row_heights = {row[1] for row in design["rows"]}
    legal = all(component[3] in row_heights for component in cells.values() if component[1] != "UNPLACED")
    if not legal:
        notes.append("cells are not legalized yet, so the rows alone hold the keep-outs")
    for name, box in sorted(boxes.items()):
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for row in design["rows"]:
            if overlap(keep_out, (row[0], row[1], row[2], row[1] + 2.72)):
                fail("keep-out", f"a row at y {row[1]:.2f} enters the {halo:g} um halo of {name}")
                break
        intruders = [cell for cell, component in cells.items()
                     if legal and component[1] != "UNPLACED" and overlap(keep_out, component_box(component, sizes))]
        if intruders:
            fail("keep-out", f"{len(intruders)} cells lie in the halo of {name}, such as {intruders[0]}")
        distances = {"west": box[0] - core[0], "south": box[1] - core[1],
                     "east": core[2] - box[2], "north": core[3] - box[3]}
        for edge, distance in distances.items():
            if distance < strip - 1e-6:
                fail("strip", f"{name} is {distance:.2f} um from the {edge} core edge, under {strip:g} um")
        if min(distances["south"], distances["north"]) > flush:
            fail("strip", f"{name} is not flush against the {strip:g} um strip of its row")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            apart = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if apart < gap - 1e-6:
                fail("gap", f"{first} and {second} stand {apart:.2f} um apart, under {gap:g} um")

    # Orientation: both rows face the channel with their read port
    middle = (core[1] + core[3]) / 2
    turned = [name for name, component in macros.items() if component[4] == TURNED]
    for name, component in sorted(macros.items()):
        box = boxes[name]
        orient = component[4]
        if orient == TURNED:
            if len(macros) < 10 or len(turned) > 1:
                fail("orientation", f"{name} is turned R90, which only the ten-macro floorplan allows once")
            elif core[2] - box[2] > flush or core[3] - box[3] > flush:
                fail("orientation", f"{name} is turned R90 away from the north-east corner")
            continue
        wanted = UPRIGHT if (box[1] + box[3]) / 2 < middle else MIRRORED
        if orient != wanted:
            fail("orientation", f"{name} is {orient}, but its row wants {wanted}")

    # Pin edges by port group
    for pin, data in sorted(design["pins"].items()):
        edges = pin_edge(data["shapes"], die)
        if not data["shapes"]:
            fail("pins", f"{pin} has no shape")
            continue
        if data["use"] in ("POWER", "GROUND"):
            if not edges <= SUPPLY_EDGES:
                fail("pins", f"supply pin {pin} lies on {sorted(edges)}, not only west and east")
            if any(shape[0] != config.get("SUPPLY_PIN_LAYER", "met5") for shape in data["shapes"]):
                fail("pins", f"supply pin {pin} has shapes off met5")
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        wanted = [edge for edge, patterns in PIN_EDGES.items()
                  if any(re.fullmatch(pattern, base) for pattern in patterns)]
        if not wanted:
            fail("pins", f"{pin} belongs to no port group")
        elif edges != {wanted[0]}:
            fail("pins", f"{pin} lies on {sorted(edges)}, but its group belongs on the {wanted[0]} edge")

    # Scan chains
    chain_count = int(setting("SCAN_CHAINS"))
    balance = setting("SCAN_BALANCE")
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(chain_count)):
        fail("scan", f"the stitch report lists chains {sorted(chains)}, not {chain_count}")
    if chains:
        lengths = [flops for flops, _, _ in chains.values()]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > balance:
            fail("scan", f"chains of {min(lengths)} to {max(lengths)} flops differ by {100 * spread:.1f}%, "
                 f"over {100 * balance:g}%")
        notes.append(f"scan chains of {min(lengths)} to {max(lengths)} flops")
    sync_pattern = config.get("SCAN_SYNC_FIRST_STAGE")
    net_of = {}
    for net, data in design["nets"].items():
        for connection in data["connections"]:
            net_of[connection] = net
    for chain, (_, first, last) in sorted(chains.items()):
        if not reaches(design, net_of, f"scan_in[{chain}]", (first, "SCD"), forward=True):
            fail("scan", f"scan_in[{chain}] does not reach the SCD of its first flop {first}")
        if not reaches(design, net_of, f"scan_out[{chain}]", (last, "Q"), forward=False):
            fail("scan", f"scan_out[{chain}] is not driven by the Q of its last flop {last}")
        if sync_pattern and re.search(sync_pattern, last.replace("\\", "")):
            fail("scan", f"chain {chain} ends on a synchronizer's first stage, {last}")

    # Clock gates
    check_clock_gates(design, net_of, fail, notes)

    # Macro places
    if args.macros_from:
        check_macro_places(design, args.macros_from, sizes, fail, notes)

    # Spare cells
    if args.spares:
        check_spares(args, config, design, start, sizes, net_of, fail, notes)

    # Routing layers
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    if (low, high) != (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        fail("layers", f"signals are set to route on {low} to {high}, not met1 to met4")
    for pin, data in design["pins"].items():
        if data["use"] not in ("POWER", "GROUND"):
            for shape in data["shapes"]:
                if shape[0] not in SIGNAL_LAYERS:
                    fail("layers", f"pin {pin} is on {shape[0]}")
    for net, data in design["nets"].items():
        off = data["layers"] - set(SIGNAL_LAYERS) - {"li1"}
        if off:
            fail("layers", f"net {net} is routed on {sorted(off)}")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--config", required=True, help="flow settings (make include)")
    parser.add_argument("--chains", required=True, help="scan stitch report")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--spares", help="spare-cell report, for layouts with spare cells")
    parser.add_argument("--spares-used", help="spares that a metal-only change rewired: gate spare ... per line")
    parser.add_argument("--macros-from", help="DEF whose macro places the layout must keep")
    args = parser.parse_args()
    try:
        failures, notes = check(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL input: {error}")
        return 1
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(failure)
    print(f"floorplan check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
