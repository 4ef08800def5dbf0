#!/usr/bin/env python3
"""Sign-off power by instance, summed by top-level unit and by class of cell."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import unit_cells
from unit_cells import CLOCK_GATE, FLOP, GLUE, LATCH, SRAM, NetlistError

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ("flops", "clock tree", "clock gates", "SRAMs", "logic", "buffers and rest")
ALLOWANCE = "SRAM allowance"

# Rows that are not units of the RTL
SPARES = "spare groups"
PHYSICAL = "taps and fill"
SPARE_UNIT = "u_spare_groups"

# Cells that the layout adds
TREE_NAME = re.compile(r"^clkbuf_")
SPARE_NAME = re.compile(r"^spare_")
BUFFER_KIND = re.compile(r"^sky130_fd_sc_hd__(buf|bufinv|inv|clkbuf|clkinv|clkdlybuf\w*|dlygate\w*|diode)_\d+$")
FILL = re.compile(r"^sky130_fd_sc_hd__fill_\d+$")
FILL_NAME = re.compile(r"^FILLER_\d+_\d+$")

STATEMENT = re.compile(r"[^;]*;|[^;]+$")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$")
NET_NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


class PowerError(Exception):
    pass


def read_netlist(path):
    """Ports and cells of a flat netlist as the layout writes it, one statement per cell."""
    text = Path(path).read_text()
    ports = {}
    cells = []
    top = None
    line = 1
    position = 0
    for match in STATEMENT.finditer(text):
        raw = match.group(0)
        begin = match.start() + len(raw) - len(raw.lstrip())
        line += text.count("\n", position, begin)
        position = begin
        where = f"{path}:{line}"
        statement = raw.rstrip(";").strip()
        if not statement:
            continue
        if statement.startswith("module "):
            top = statement.split()[1].split("(")[0]
            continue
        if statement.startswith("wire ") or statement == "endmodule":
            continue
        if statement.endswith("endmodule"):
            statement = statement[: -len("endmodule")].strip()
            if not statement:
                continue
        port = PORT.match(statement)
        if port:
            direction, msb, lsb, name = port.groups()
            name = unit_cells.clean(name)
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise PowerError(f"{where}: cannot read {' '.join(statement.split())[:80]!r}")
        kind, name, body = instance.groups()
        pins = {}
        for pin, connection in PIN.findall(body):
            nets = connection[1:-1].split(",") if connection.startswith("{") else [connection]
            nets = [net.strip() for net in nets]
            for net in nets:
                if not NET_NAME.fullmatch(net):
                    raise PowerError(f"{where}: cannot read the connection {net!r} of {kind} {name}")
            pins[pin] = [unit_cells.clean(net) for net in nets]
        rest = re.sub(r"[\s,]", "", PIN.sub("", body))
        if rest:
            raise PowerError(f"{where}: cannot read {rest[:60]!r} in the pins of {unit_cells.clean(name)}")
        cells.append({"type": kind, "name": unit_cells.clean(name), "pins": pins, "line": where})
    if top is None or not cells:
        raise PowerError(f"{path}: no module with cells")
    return top, ports, cells


def is_layout_name(name):
    return unit_cells.unit_of_name(name) is None and not unit_cells.is_anonymous(name)


def drives(cell, directions):
    pins = directions[cell["type"]]
    return any(pins.get(pin) == "output" for pin in cell["pins"])


def assign_units(ports, cells, directions):
    """Unit of each cell by the cell table's rules.

    Cells that the layout added carry no unit in their name, so they go to
    the rules as synthesis's anonymous cells do, and take the unit of what
    they feed. Spare cells stand as a unit of their own. Taps have no
    signal pins, and antenna diodes and loads drive nothing, so both are
    set aside first.
    """
    unit = {}
    kept = []
    renamed = []
    anonymous = 10 ** 9
    for index, cell in enumerate(cells):
        if not cell["pins"]:
            unit[index] = PHYSICAL
            continue
        if not drives(cell, directions):
            continue
        name = cell["name"]
        if SPARE_NAME.match(name):
            name = f"{SPARE_UNIT}.{name}"
        elif is_layout_name(name):
            name = f"_{anonymous + index}_"
        kept.append(index)
        renamed.append(dict(cell, name=name))
    try:
        unit_of, rules = unit_cells.attribute(ports, renamed, directions)
    except NetlistError as error:
        raise PowerError(f"unit attribution: {error}") from error
    for position, index in enumerate(kept):
        unit[index] = SPARES if unit_of[position] == SPARE_UNIT else unit_of[position]

    # An antenna diode or load belongs to the unit that drives its net
    driven = set(kept)
    driver = {}
    for index in kept:
        cell = cells[index]
        for pin, nets in cell["pins"].items():
            if directions[cell["type"]].get(pin) == "output":
                for net in nets:
                    driver[net] = index
    for index, cell in enumerate(cells):
        if index not in unit and index not in driven:
            nets = [net for nets in cell["pins"].values() for net in nets]
            sources = {unit[driver[net]] if net in driver else GLUE for net in nets}
            if len(sources) != 1:
                raise PowerError(f"{cell['line']}: {cell['name']} drives nothing and sits on nets of {len(sources)} units")
            unit[index] = sources.pop()
    return unit, rules


def class_of(cell):
    kind, name = cell["type"], cell["name"]
    if SRAM.match(kind):
        return "SRAMs"
    if CLOCK_GATE.match(kind):
        return "clock gates"
    if FLOP.match(kind) or LATCH.match(kind):
        return "flops"
    if TREE_NAME.match(name):
        return "clock tree"
    if not cell["pins"]:
        return "buffers and rest"
    if is_layout_name(name) and BUFFER_KIND.match(kind):
        return "buffers and rest"
    return "logic"


def read_instances(path):
    """{instance: (cell, total W)} of the sign-off's table; every line must read."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise PowerError(f"{path}:1: the header is not {' '.join(HEADER)}")
    rows = {}
    parts = [0.0, 0.0, 0.0]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise PowerError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}: {line[:80]!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise PowerError(f"{path}:{number}: a power that is not a number: {line[:80]!r}") from None
        # Liberty's internal power can be negative, so only finite is asked
        if not all(math.isfinite(value) for value in values):
            raise PowerError(f"{path}:{number}: a power that is not finite: {line[:80]!r}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise PowerError(f"{path}:{number}: total {total:g} W is not the sum of its parts")
        if fields[0] in rows:
            raise PowerError(f"{path}:{number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], total)
        for column in range(3):
            parts[column] += values[column]
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows, parts


def read_macro_mw(config):
    """power.macro_mw of a sign-off configuration and every file it includes."""
    allowance = {}
    seen = set()
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            data = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise PowerError(f"cannot read the configuration {path}: {error}") from error
        allowance |= data.get("power", {}).get("macro_mw", {})
        includes = data.get("include", [])
        pending.extend(Path(name) for name in ([includes] if isinstance(includes, str) else includes))
    return allowance


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise PowerError(f"cannot read {path}: {error}") from error
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise PowerError(f"{path}: the power check is {status or 'not in the report'}, not pass")
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise PowerError(f"{path}: no power_mw figure")
    return figures


def tabulate(args):
    directions = unit_cells.read_directions(args.liberty)
    _, ports, cells = read_netlist(args.netlist)
    for cell in cells:
        if cell["pins"] and cell["type"] not in directions:
            raise PowerError(f"{cell['line']}: cell type {cell['type']} is in no Liberty file")
    unit, rules = assign_units(ports, cells, directions)
    rows, parts = read_instances(args.instances)
    allowance = read_macro_mw(args.config)
    figures = read_report(args.report)

    table = defaultdict(lambda: defaultdict(float))
    listing = []
    by_name = {}
    for index, cell in enumerate(cells):
        by_name[cell["name"]] = index
    lines = {name: number for number, name in enumerate(rows, start=2)}
    for name, (kind, watts) in rows.items():
        index = by_name.get(name)
        if index is None:
            if not (FILL.match(kind) and FILL_NAME.match(name)):
                raise PowerError(f"{args.instances}:{lines[name]}: instance {name} ({kind}) is in no unit: "
                                 "it is not in the netlist, and not a fill cell")
            table[PHYSICAL]["buffers and rest"] += watts * 1e3
            continue
        cell = cells[index]
        if cell["type"] != kind:
            raise PowerError(f"{args.instances}:{lines[name]}: {name} is {kind} here and {cell['type']} in the netlist")
        kind_class = class_of(cell)
        table[unit[index]][kind_class] += watts * 1e3
        if kind_class == "SRAMs":
            if kind not in allowance:
                raise PowerError(f"macro {kind} has no power.macro_mw in {args.config}")
            table[unit[index]][ALLOWANCE] += allowance[kind]
        listing.append((name, kind, unit[index], kind_class, watts * 1e3))
    missing = [cell["name"] for cell in cells if cell["name"] not in rows]
    if missing:
        raise PowerError(f"{len(missing)} instances of the netlist are not in {args.instances}: {', '.join(missing[:5])}")

    total = sum(sum(row.values()) for row in table.values())
    if abs(total - figures["power_mw"]) > args.tolerance:
        raise PowerError(f"the table sums to {total:.4f} mW and the sign-off's power_mw is {figures['power_mw']:.4f} mW")
    return table, listing, figures, parts, rules


def ordered_units(table):
    special = [GLUE, SPARES, PHYSICAL]
    units = sorted((unit for unit in table if unit not in special), key=lambda unit: -sum(table[unit].values()))
    return units + [unit for unit in special if unit in table]


def write_outputs(args, table, listing):
    columns = [*CLASSES, ALLOWANCE]
    units = ordered_units(table)
    totals = {column: sum(table[unit][column] for unit in units) for column in columns}
    grand = sum(totals.values())

    tsv = ["unit\t" + "\t".join(columns) + "\ttotal"]
    for unit in units:
        tsv.append(unit + "".join(f"\t{table[unit][column]:.4f}" for column in columns)
                   + f"\t{sum(table[unit].values()):.4f}")
    tsv.append("total" + "".join(f"\t{totals[column]:.4f}" for column in columns) + f"\t{grand:.4f}")
    Path(args.tsv).write_text("\n".join(tsv) + "\n")

    shown = [column for column in columns if totals[column] > 0]
    rst = [f".. list-table:: {args.caption}", "   :header-rows: 1", "", "   * - Unit"]
    rst.extend(f"     - {column[0].upper() + column[1:]}" for column in shown)
    rst.append("     - Total")

    def add(label, values, row_total):
        rst.append(f"   * - {label}")
        rst.extend(f"     - {values[column]:.2f}" for column in shown)
        rst.append(f"     - {row_total:.2f}")

    for unit in units:
        add(unit if unit in (GLUE, SPARES, PHYSICAL) else f"``{unit}``", table[unit], sum(table[unit].values()))
    add("total", totals, grand)
    Path(args.rst).write_text("\n".join(rst) + "\n")

    if args.cells:
        Path(args.cells).write_text("instance\tcell\tunit\tclass\tmW\n" + "".join(
            f"{name}\t{kind}\t{unit}\t{kind_class}\t{milliwatts:.6g}\n" for name, kind, unit, kind_class, milliwatts in listing))
    return totals, grand


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off's power check")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--config", required=True, help="the run's configuration, for power.macro_mw")
    parser.add_argument("--netlist", required=True, help="flat netlist of the final layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--cells", help="each instance with its unit, class and mW")
    parser.add_argument("--caption", default="Power at tt by unit and class (mW)")
    parser.add_argument("--tolerance", type=float, default=0.001, help="mW between the sum and power_mw")
    args = parser.parse_args()

    try:
        for path in [args.instances, args.report, args.config, args.netlist, *args.liberty]:
            if not Path(path).is_file():
                raise PowerError(f"no such file: {path}")
        table, listing, figures, parts, rules = tabulate(args)
    except (PowerError, NetlistError) as error:
        print(f"FAIL power table: {error}")
        return 1

    totals, grand = write_outputs(args, table, listing)
    print(Path(args.rst).read_text())
    print("by class: " + ", ".join(f"{column} {value:.2f}" for column, value in totals.items()) + " mW")
    print("sign-off groups: " + ", ".join(f"{group} {figures[f'{group}_power_mw']:.2f}"
                                         for group in ("clock", "sequential", "combinational", "macro")
                                         if f"{group}_power_mw" in figures) + " mW")
    print("units assigned " + ", ".join(f"{rule} {count:,}" for rule, count in rules.items()))
    print(f"PASS power table: {len(listing):,} instances and {grand:.3f} mW, "
          f"the sign-off's power_mw {figures['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
