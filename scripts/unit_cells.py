#!/usr/bin/env python3
"""Cells, flops, SRAMs and clock gates per top-level unit of a flat synthesized netlist."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

GLUE = "top-level glue"

# Cell kinds, by the kit's cell names
FLOP = re.compile(r"^sky130_fd_sc_hd__(df|sdf|edf|sedf)")
LATCH = re.compile(r"^sky130_fd_sc_hd__dl(x|rt)")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")
SRAM = re.compile(r"^sky130_sram_")
BUFFER_OR_TIE = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|conb)_")

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = rf"{IDENT}\s*(?:\[\d+\])?"
MODULE_LINE = re.compile(r"^module\s+(\w+)\s*\(")
PORT_DECL = re.compile(rf"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENT})\s*;$")
WIRE_DECL = re.compile(rf"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?({IDENT})\s*;$")
CELL_OPEN = re.compile(rf"^\s*(\w+)\s+({IDENT})\s*\($")
PIN = re.compile(rf"^\s*\.(\w+)\((.*)\)(,?)$")
CELL_CLOSE = re.compile(r"^\s*\);$")
LIB_GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)')
LIB_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")


class NetlistError(Exception):
    pass


def clean(name):
    # Escaped names end at white space: "\u_a.b[3] " stands for u_a.b[3]
    name = re.sub(r"\s+", "", name)
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(path, encoding="utf-8", errors="replace") as lib:
            for line in lib:
                group = LIB_GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell, pin = name, None
                    else:
                        pin = name.split("[")[0]
                    continue
                direction = LIB_DIRECTION.match(line)
                if direction and cell and pin:
                    directions[cell].setdefault(pin, direction.group(1))
    if not directions:
        raise NetlistError("no cells found in the Liberty files")
    return directions


def split_nets(text, buses, where):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"{where}: unclosed concatenation")
        parts = re.findall(rf"{NET}", text[1:-1])
        rest = re.sub(rf"{NET}|,|\s", "", text[1:-1])
        if rest:
            raise NetlistError(f"{where}: cannot read {rest!r} in a concatenation")
    else:
        if not re.fullmatch(NET, text):
            raise NetlistError(f"{where}: cannot read the connection {text!r}")
        parts = [text]
    nets = []
    for part in parts:
        name = clean(part)
        if name in buses:
            raise NetlistError(f"{where}: whole bus {name} connected without an index")
        nets.append(name)
    return nets


def parse(path):
    ports = {}
    buses = set()
    cells = []
    top = None
    cell = None
    in_header = False
    ended = False
    with open(path, encoding="utf-8") as netlist:
        for number, raw in enumerate(netlist, start=1):
            where = f"{path}:{number}"
            line = raw.rstrip("\n")
            stripped = line.strip()
            if not stripped or (stripped.startswith("/*") and stripped.endswith("*/")) or stripped.startswith("//"):
                continue

            if cell is not None:
                pin = PIN.match(line)
                if pin:
                    cell["pins"][pin.group(1)] = split_nets(pin.group(2), buses, where)
                    continue
                if CELL_CLOSE.match(line):
                    cells.append(cell)
                    cell = None
                    continue
                raise NetlistError(f"{where}: cannot parse inside cell {cell['name']}: {stripped[:80]}")

            if in_header:
                if stripped.endswith(");"):
                    in_header = False
                continue
            module = MODULE_LINE.match(line)
            if module:
                if top is not None:
                    raise NetlistError(f"{where}: second module {module.group(1)}, the netlist must be flat")
                top = module.group(1)
                in_header = not stripped.endswith(");")
                continue
            if top is None:
                raise NetlistError(f"{where}: text before the module: {stripped[:80]}")
            if ended:
                raise NetlistError(f"{where}: text after endmodule: {stripped[:80]}")

            declaration = PORT_DECL.match(line)
            if declaration:
                direction, msb, lsb, name = declaration.groups()
                name = clean(name)
                if msb is None:
                    ports[name] = direction
                else:
                    buses.add(name)
                    low, high = sorted((int(msb), int(lsb)))
                    for index in range(low, high + 1):
                        ports[f"{name}[{index}]"] = direction
                continue
            wire = WIRE_DECL.match(line)
            if wire:
                if wire.group(1) is not None:
                    buses.add(clean(wire.group(3)))
                continue
            opened = CELL_OPEN.match(line)
            if opened:
                cell = {"type": opened.group(1), "name": clean(opened.group(2)), "pins": {}, "line": number}
                continue
            if stripped == "endmodule":
                ended = True
                continue
            raise NetlistError(f"{where}: cannot parse: {stripped[:80]}")
    if cell is not None:
        raise NetlistError(f"{path}: cell {cell['name']} not closed at the end of the file")
    if top is None:
        raise NetlistError(f"{path}: no module found")
    if not ended:
        raise NetlistError(f"{path}: no endmodule, the file is cut off")
    if not cells:
        raise NetlistError(f"{path}: no cells found")
    return top, ports, cells


def unit_of_name(name):
    # Generate blocks keep their index: u_hist[0].u_mem.rdata[3]$_DFF_P_ is in u_hist[0].u_mem
    match = re.match(r"^(u_\w+)(\[\d+\]\.u_\w+)?\.", name)
    if not match:
        return None
    return match.group(1) + (match.group(2) or "")


def is_anonymous(name):
    return re.fullmatch(r"_\d+_", name) is not None


def attribute(ports, cells, directions):
    driver = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            driver[name] = ("port", name)
        else:
            loads[name].append(("port", name))

    for index, cell in enumerate(cells):
        if cell["type"] not in directions:
            raise NetlistError(f"line {cell['line']}: cell type {cell['type']} is in no Liberty file")
        pins = directions[cell["type"]]
        for pin, nets in cell["pins"].items():
            direction = pins.get(pin)
            if direction is None:
                raise NetlistError(f"line {cell['line']}: {cell['type']} has no pin {pin}")
            for net in nets:
                if direction == "output":
                    if net in driver:
                        raise NetlistError(f"line {cell['line']}: net {net} has two drivers")
                    driver[net] = ("cell", index)
                else:
                    loads[net].append(("cell", index))

    named_unit = {}
    for index, cell in enumerate(cells):
        if not is_anonymous(cell["name"]):
            unit = unit_of_name(cell["name"])
            if unit is None:
                raise NetlistError(f"line {cell['line']}: named cell {cell['name']} is in no top-level unit")
            named_unit[index] = unit

    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for index, cell in enumerate(cells):
        pins = directions[cell["type"]]
        for pin, nets in cell["pins"].items():
            (outputs if pins[pin] == "output" else inputs)[index].extend(nets)

    # Sink units: the units of the registers, macros, clock gates and output
    # ports that a combinational cell feeds, through other combinational cells.
    sinks = {}
    for start in range(len(cells)):
        if start in named_unit or start in sinks:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            index, done = stack.pop()
            if done:
                found = set()
                for net in outputs[index]:
                    for kind, load in loads.get(net, []):
                        if kind == "port":
                            found.add(GLUE)
                        elif load in named_unit:
                            found.add(named_unit[load])
                        else:
                            found |= sinks[load]
                sinks[index] = found
                on_path.discard(index)
                continue
            if index in sinks:
                continue
            if index in on_path:
                raise NetlistError(f"combinational loop through {cells[index]['name']}")
            on_path.add(index)
            stack.append((index, True))
            for net in outputs[index]:
                for kind, load in loads.get(net, []):
                    if kind == "cell" and load not in named_unit and load not in sinks:
                        if load in on_path:
                            raise NetlistError(f"combinational loop through {cells[load]['name']}")
                        stack.append((load, False))

    # Source units, the same way back to the registers, macros and input ports
    sources = {}
    order = sorted(sinks)
    for start in order:
        if start in sources:
            continue
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if done:
                found = set()
                for net in inputs[index]:
                    if net not in driver:
                        raise NetlistError(f"line {cells[index]['line']}: net {net} has no driver")
                    kind, source = driver[net]
                    if kind == "port":
                        found.add(GLUE)
                    elif source in named_unit:
                        found.add(named_unit[source])
                    else:
                        found |= sources[source]
                sources[index] = found
                continue
            if index in sources:
                continue
            stack.append((index, True))
            for net in inputs[index]:
                if net in driver and driver[net][0] == "cell":
                    source = driver[net][1]
                    if source not in named_unit and source not in sources:
                        stack.append((source, False))

    unit_of = dict(named_unit)
    rules = dict.fromkeys(("by name", "by the unit fed", "by the driving unit", "shared, glue"), 0)
    rules["by name"] = len(named_unit)
    unattributed = []
    for index in sinks:
        sink_units = sinks[index]
        if len(sink_units) == 1:
            unit_of[index] = next(iter(sink_units))
            rules["by the unit fed"] += 1
            continue
        if not sink_units:
            unattributed.append(index)
            continue
        # Logic that feeds several units belongs to the one unit whose
        # registers drive it, if that is one of them, and otherwise is glue.
        source_units = sources[index] - {GLUE}
        if len(source_units) == 1 and source_units <= sink_units:
            unit_of[index] = next(iter(source_units))
            rules["by the driving unit"] += 1
        else:
            unit_of[index] = GLUE
            rules["shared, glue"] += 1
    if unattributed:
        names = ", ".join(cells[index]["name"] for index in unattributed[:10])
        raise NetlistError(f"{len(unattributed)} cells feed no register, macro or output port: {names}")
    return unit_of, rules


def tally(cells, unit_of):
    columns = ("cells", "flops", "latches", "clock gates", "SRAMs", "buffers and ties")
    rows = defaultdict(lambda: dict.fromkeys(columns, 0))
    for index, cell in enumerate(cells):
        row = rows[unit_of[index]]
        kind = cell["type"]
        if SRAM.match(kind):
            row["SRAMs"] += 1
            continue
        row["cells"] += 1
        if FLOP.match(kind):
            row["flops"] += 1
        elif CLOCK_GATE.match(kind):
            row["clock gates"] += 1
        elif LATCH.match(kind):
            row["latches"] += 1
        elif BUFFER_OR_TIE.match(kind):
            row["buffers and ties"] += 1
    return columns, rows


def rst_table(columns, rows, caption):
    units = sorted((unit for unit in rows if unit != GLUE), key=lambda unit: -rows[unit]["cells"])
    if GLUE in rows:
        units.append(GLUE)
    total = dict.fromkeys(columns, 0)
    for unit in units:
        for column in columns:
            total[column] += rows[unit][column]
    shown = [column for column in columns if total[column] or column in ("cells", "flops", "SRAMs")]
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    lines.append("   * - Unit")
    lines.extend(f"     - {column[0].upper() + column[1:]}" for column in shown)

    def row(label, values):
        lines.append(f"   * - {label}")
        lines.extend(f"     - {values[column]:,}" for column in shown)

    for unit in units:
        row(unit if unit == GLUE else f"``{unit}``", rows[unit])
    row("total", total)
    return "\n".join(lines), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", type=Path, nargs="+",
                        default=[Path(p) for p in (os.environ.get("SLOW_LIB", "") + " " +
                                                   os.environ.get("SRAM_LIBS", "")).split()])
    parser.add_argument("--caption", default="Synthesized cells by unit")
    args = parser.parse_args()

    if not args.liberty:
        print("unit_cells: no Liberty files (--liberty, or SLOW_LIB and SRAM_LIBS)", file=sys.stderr)
        return 2
    try:
        for path in [args.netlist, *args.liberty]:
            if not path.is_file():
                raise NetlistError(f"no such file: {path}")
        directions = read_directions(args.liberty)
        _, ports, cells = parse(args.netlist)
        unit_of, rules = attribute(ports, cells, directions)
    except NetlistError as error:
        print(f"unit_cells: FAIL {error}", file=sys.stderr)
        return 1

    columns, rows = tally(cells, unit_of)
    table, total = rst_table(columns, rows, args.caption)
    print(table)
    if sum(row["cells"] + row["SRAMs"] for row in rows.values()) != len(cells):
        print("unit_cells: FAIL the rows do not add up to the netlist's cells", file=sys.stderr)
        return 1
    print(f"\nunit_cells: {len(cells):,} instances, {total['cells']:,} cells and {total['SRAMs']} SRAMs "
          f"in {len(rows)} rows", file=sys.stderr)
    print("unit_cells: attributed " + ", ".join(f"{rule} {count:,}" for rule, count in rules.items()),
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
