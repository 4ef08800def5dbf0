#!/usr/bin/env python3
"""Duty of the passes and SRAM ports in the power workload, idle windows, and flops behind clock gates."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import unit_cells
from power_table import PowerError, assign_units, read_netlist
from unit_cells import CLOCK_GATE, FLOP, SRAM, NetlistError

DUT = "tb_crocoite.dut"
PASSES = {"dwell-end pass": "u_dwell_end.state_q", "F-factor pass": "u_ffactor.state_q"}
# The block is idle in a cycle in which none of these is set, both passes
# are IDLE and no memory port is accessed
BUSY_PORTS = ("smp_valid", "psel", "alert_valid")
BUS_PORT = "refl_in_valid"
RESET_PORT = "rst_n"
CLOCK_PORT = "clk"
# Cells that pass a clock on unchanged or inverted
CLOCK_PATH = re.compile(r"^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|clkdlybuf\w*|dlygate\w*)_\d+$")


class ActivityError(Exception):
    pass


def fail(message):
    print(f"FAIL activity: {message}")
    sys.exit(1)


def workload_run(design_file):
    """The run that the sign-off takes for power: the one named *workload*, else the first."""
    design = json.loads(Path(design_file).read_text())
    entries = design["bench"]["plusargs"]
    named = [(",".join(word.lstrip("+") for word in entry.split()), entry.split()) for entry in entries]
    for name, plusargs in named:
        if "workload" in name:
            return name, plusargs, design
    return named[0][0], named[0][1], design


def simulate(args, plusargs, design, dump):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join([f"+define+{define}" for define in args.define] + args.source) + "\n")
    period = design["clocks"][0]["period_ns"]
    command = shlex.split(args.sim.replace("FILE_LIST", str(file_list)).replace("DUMP_FILE", str(dump)))
    command += plusargs + [f"+cases={args.cases}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        raise ActivityError(f"simulator not found: {command[0]}") from None
    except subprocess.TimeoutExpired:
        raise ActivityError(f"the run took more than {args.timeout} s") from None
    (work / "run.log").write_text(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0 or not re.search(r"^BENCH PASS$", result.stdout, re.M):
        raise ActivityError(f"the run did not pass (exit {result.returncode}, log {work / 'run.log'})")
    cycles = re.search(r"^FIGURE cycles (\d+)$", result.stdout, re.M)
    if not cycles:
        raise ActivityError(f"the run printed no FIGURE cycles (log {work / 'run.log'})")
    if not Path(dump).is_file():
        raise ActivityError(f"the run wrote no dump at {dump}")
    return int(cycles.group(1)), period


def read_header(dump):
    """{full name: (id, width)} from the dump's definitions."""
    names = {}
    scope = []
    with open(dump, encoding="ascii", errors="replace") as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(".".join(scope + [words[4]]), (words[3], int(words[2])))
            elif words[0] == "$enddefinitions":
                return names
    raise ActivityError(f"{dump}: no $enddefinitions")


def read_dump(dump, memories):
    """Per cycle of clk: pass states, memory port accesses, idle cycles and register changes."""
    names = read_header(dump)

    def code(name):
        if f"{DUT}.{name}" not in names:
            raise ActivityError(f"{dump}: no signal {DUT}.{name}")
        return names[f"{DUT}.{name}"][0]

    clock = code(CLOCK_PORT)
    watched = {label: code(path) for label, path in PASSES.items()}
    for memory in memories:
        watched[f"{memory} write"] = code(f"{memory}.we")
        watched[f"{memory} read"] = code(f"{memory}.re")
    busy_ports = [code(port) for port in BUSY_PORTS]
    bus, reset = code(BUS_PORT), code(RESET_PORT)
    registers = {name[len(DUT) + 1:]: ident for name, (ident, _) in names.items() if name.startswith(DUT + ".")}

    busy = dict.fromkeys(watched, 0)
    pass_codes = [watched[label] for label in PASSES]
    # Changes of each signal: in every cycle, and in those in which each pass is idle
    changes = defaultdict(lambda: [0, 0, 0])
    idle_pass = [0, 0]
    current = {}
    sampled = {}
    dirty = set()
    cycles = 0
    times = []
    idle_runs = []
    run_start = None
    bus_in_run = 0
    pending = []
    now = 0
    clock_rose = False

    def known_high(value):
        return value is not None and "1" in value and "x" not in value and "z" not in value

    def close_block():
        nonlocal cycles, run_start, bus_in_run, clock_rose
        if clock_rose:
            cycles += 1
            times.append(now)
            for label, ident in watched.items():
                busy[label] += known_high(current.get(ident))
            resting = [not known_high(current.get(ident)) for ident in pass_codes]
            idle_pass[0] += resting[0]
            idle_pass[1] += resting[1]
            for ident in dirty:
                if ident in sampled and current[ident] != sampled[ident]:
                    counts = changes[ident]
                    counts[0] += 1
                    counts[1] += resting[0]
                    counts[2] += resting[1]
                sampled[ident] = current[ident]
            dirty.clear()
            idle = (current.get(reset) == "1" and not any(known_high(current.get(ident)) for ident in watched.values())
                    and not any(current.get(ident) != "0" for ident in busy_ports))
            if idle:
                if run_start is None:
                    run_start, bus_in_run = cycles, 0
                bus_in_run += known_high(current.get(bus))
            elif run_start is not None:
                idle_runs.append((run_start, cycles - 1, bus_in_run))
                run_start = None
        for ident, value in pending:
            current[ident] = value
            dirty.add(ident)
        pending.clear()
        clock_rose = False

    with open(dump, encoding="ascii", errors="replace") as vcd:
        for line in vcd:
            if line.startswith("$enddefinitions"):
                break
        for line in vcd:
            head = line[0]
            if head == "#":
                close_block()
                now = int(line[1:])
            elif head in "01xzXZ":
                ident = line[1:].rstrip("\n")
                value = head.lower()
                if ident == clock and value == "1" and current.get(clock) == "0":
                    clock_rose = True
                pending.append((ident, value))
            elif head in "bB":
                value, ident = line[1:].split()
                pending.append((ident, value.lower().lstrip("0") or "0"))
            elif head in "rR":
                value, ident = line[1:].split()
                pending.append((ident, value))
        close_block()
    if run_start is not None:
        idle_runs.append((run_start, cycles, bus_in_run))
    if cycles == 0:
        raise ActivityError(f"{dump}: clk never rose")
    register_changes = {name: changes.get(ident, [0, 0, 0]) for name, ident in registers.items()}
    return cycles, times, busy, idle_pass, idle_runs, register_changes


def gated_flops(cells, unit, directions):
    """Each flop with its unit and the clock gate, if any, that its clock pin is reached from through buffers and inverters."""
    driver = {}
    for index, cell in enumerate(cells):
        for pin, nets in cell["pins"].items():
            if directions[cell["type"]].get(pin) == "output":
                for net in nets:
                    driver[net] = index
    flops = []
    for index, cell in enumerate(cells):
        if not FLOP.match(cell["type"]):
            continue
        if "CLK" not in cell["pins"]:
            raise ActivityError(f"{cell['line']}: flop {cell['name']} has no CLK pin")
        gate = None
        net = cell["pins"]["CLK"][0]
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            kind = cells[source]["type"]
            if CLOCK_GATE.match(kind):
                gate = cells[source]["name"]
                break
            if not CLOCK_PATH.match(kind):
                break
            net = cells[source]["pins"]["A"][0]
        else:
            raise ActivityError(f"{cell['line']}: the clock of {cell['name']} passes more than 64 cells")
        flops.append({"name": cell["name"], "type": cell["type"], "unit": unit[index], "gate": gate})
    return flops


def register_of(flop, signals):
    """The dumped signal that holds a flop: its name without the cell suffix and, as needed, its bit indices."""
    name = re.sub(r"\$_\w+$", "", flop)
    while True:
        if name in signals:
            return name
        shorter = re.sub(r"\[\d+\]$", "", name)
        if shorter == name:
            return None
        name = shorter


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def label_of(name):
    return f"``{name}``" if name.startswith("u_") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the bench runs")
    parser.add_argument("--sim", required=True,
                        help="simulator command, FILE_LIST standing for the file list and DUMP_FILE for the dump")
    parser.add_argument("--source", nargs="+", required=True)
    parser.add_argument("--define", nargs="*", default=[])
    parser.add_argument("--cases", required=True)
    parser.add_argument("--netlist", required=True, help="flat netlist of the final layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--idle-cycles", type=int, default=400, help="shortest idle stretch listed")
    parser.add_argument("--margin-cycles", type=int, default=16, help="cycles left out at each end of an idle window")
    parser.add_argument("--keep-dump", action="store_true")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    dump = work / "workload.vcd"
    try:
        for path in [args.design, args.netlist, *args.source, *args.liberty]:
            if not Path(path).is_file():
                raise ActivityError(f"no such file: {path}")
        directions = unit_cells.read_directions(args.liberty)
        _, ports, cells = read_netlist(args.netlist)
        unit, _ = assign_units(ports, cells, directions)
        memories = sorted(unit[index] for index, cell in enumerate(cells) if SRAM.match(cell["type"]))
        flops = gated_flops(cells, unit, directions)

        name, plusargs, design = workload_run(args.design)
        bench_cycles, period = simulate(args, plusargs, design, dump)
        cycles, times, busy, idle_pass, idle_runs, register_changes = read_dump(dump, memories)
        summary = re.search(r"^summary: (\d+) samples", (work / "run.log").read_text(), re.M)
        if not summary:
            raise ActivityError(f"the run printed no summary line (log {work / 'run.log'})")
    except (ActivityError, PowerError, NetlistError, OSError, KeyError, ValueError) as error:
        fail(error)
    finally:
        if not args.keep_dump and dump.exists():
            dump.unlink()
    # The bench counts the edges that it sees; the dump may hold one more at the end
    if abs(cycles - bench_cycles) > 2:
        fail(f"the dump holds {cycles} clk cycles and the bench counted {bench_cycles}")

    rows = ["instance\tcell\tunit\tgate\tregister\tchanges\tchanges_dwell_end_idle\tchanges_ffactor_idle"]
    unmatched = 0
    for flop in flops:
        register = register_of(flop["name"], register_changes)
        counts = register_changes[register] if register else ["-", "-", "-"]
        unmatched += register is None
        rows.append("\t".join([flop["name"], flop["type"], flop["unit"], flop["gate"] or "-", register or "-",
                               *(str(count) for count in counts)]))
    (work / "flops.tsv").write_text("\n".join(rows) + "\n")

    duties = {label: count / cycles for label, count in busy.items()}
    windows = []
    for first, last, bus_cycles in idle_runs:
        if last - first + 1 >= args.idle_cycles:
            start_ns = times[first - 1] / 1000.0 - period
            end_ns = times[last - 1] / 1000.0
            inner = (start_ns + args.margin_cycles * period, end_ns - args.margin_cycles * period)
            windows.append({"first_cycle": first, "last_cycle": last, "cycles": last - first + 1,
                            "start_ns": start_ns, "end_ns": end_ns, "from_ns": int(inner[0]) + 1,
                            "to_ns": int(inner[1]), "bus_cycles": bus_cycles})
    by_unit = defaultdict(lambda: [0, 0])
    per_gate = defaultdict(int)
    for flop in flops:
        by_unit[flop["unit"]][0] += 1
        if flop["gate"]:
            by_unit[flop["unit"]][1] += 1
            per_gate[flop["gate"]] += 1
    gate_loads = sorted(per_gate.values()) or [0]
    result = {
        "run": name, "plusargs": plusargs, "period_ns": period, "cycles": cycles, "bench_cycles": bench_cycles,
        "samples": int(summary.group(1)), "run_ns": times[-1] / 1000.0, "duty": duties,
        "pass_idle_cycles": dict(zip(PASSES, idle_pass)), "idle_windows": windows,
        "flops": {key: value[0] for key, value in by_unit.items()},
        "gated_flops": {key: value[1] for key, value in by_unit.items()},
        "clock_gates": len(per_gate), "flops_per_gate": [gate_loads[0], gate_loads[-1]],
    }
    (work / "activity.json").write_text(json.dumps(result, indent=1) + "\n")

    rows = []
    for label, count in busy.items():
        where, _, port = label.rpartition(" ")
        rows.append([label_of(where) if where.startswith("u_") else label, port if where.startswith("u_") else "",
                     f"{count:,}", f"{100 * duties[label]:.1f}"])
    tables = [list_table(f"Duty in the run {name} ({cycles:,} cycles of {period:g} ns)",
                         ["Unit or memory", "Port", "Cycles busy", "Share (%)"], rows)]
    units = sorted(by_unit, key=lambda key: -by_unit[key][0])
    rows = [[label_of(key), f"{by_unit[key][0]:,}", f"{by_unit[key][1]:,}",
             f"{100 * by_unit[key][1] / by_unit[key][0]:.1f}"] for key in units]
    total = sum(value[0] for value in by_unit.values())
    total_gated = sum(value[1] for value in by_unit.values())
    rows.append(["total", f"{total:,}", f"{total_gated:,}", f"{100 * total_gated / total:.1f}"])
    tables.append(list_table("Flops behind a clock gate", ["Unit", "Flops", "Gated", "Share (%)"], rows))
    (work / "activity.rst").write_text("\n\n".join(tables) + "\n")
    print((work / "activity.rst").read_text())
    print(f"run {name}: {cycles:,} cycles of clk (the bench counted {bench_cycles:,}), "
          f"{result['samples']:,} samples, {times[-1] / 1e3:,.0f} ns")
    print(f"{len(per_gate)} clock gates hold {total_gated:,} of {total:,} flops ({gate_loads[0]} to {gate_loads[-1]} each)")
    print(f"{unmatched:,} of {len(flops):,} flops have no register in the dump")
    for window in windows:
        print(f"idle: cycles {window['first_cycle']:,} to {window['last_cycle']:,} ({window['cycles']:,}), "
              f"{window['start_ns']:,.2f} to {window['end_ns']:,.2f} ns, bus words in it {window['bus_cycles']:,}; "
              f"window {window['from_ns']} to {window['to_ns']} ns")
    if not windows:
        print(f"idle: no stretch of {args.idle_cycles} cycles or more")
    print(f"PASS activity: {len(duties)} duties, {len(register_changes):,} signals and {len(flops):,} flops counted")


if __name__ == "__main__":
    main()
