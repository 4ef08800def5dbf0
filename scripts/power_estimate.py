#!/usr/bin/env python3
"""Savings of the planned clock-gating measures, estimated from the power by instance and the workload's activity."""

import argparse
import csv
import json
import math
import statistics
import sys
from collections import defaultdict
from pathlib import Path

PASS_UNITS = {"u_dwell_end": ("dwell-end pass", "changes_dwell_end_idle"),
              "u_ffactor": ("F-factor pass", "changes_ffactor_idle")}
LOAD_UNITS = ("u_clutter_predictor", "u_alert_tracker")
STAGE_UNITS = ("u_clutter_predictor", "u_cordic_rotate", "u_notch_filter", "u_pulse_pair")
DATA_UNITS = ("u_clutter_predictor", "u_cordic_rotate", "u_notch_filter", "u_pulse_pair")
# A register that changes in at most this share of cycles holds a per-pulse
# or slower word (a pulse takes 256 cycles or more)
SLOW_SHARE = 0.01
# Flops behind one gate, as the plan allows
GATE_FANOUT = 300
# A register that changes in at most this share of cycles is taken as still
STILL_SHARE = 0.001


class EstimateError(Exception):
    pass


def read_tsv(path, columns):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or any(column not in rows[0] for column in columns):
        raise EstimateError(f"{path}: no rows, or not the columns {', '.join(columns)}")
    return rows


def has_reset(cell):
    # sdfrtp and sdfstp take an asynchronous reset or set, sdfxtp neither
    return cell.startswith(("sky130_fd_sc_hd__sdfr", "sky130_fd_sc_hd__sdfs", "sky130_fd_sc_hd__dfr",
                            "sky130_fd_sc_hd__dfs"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="each instance with its unit, class and mW")
    parser.add_argument("--flops", required=True, help="each flop with its gate and register changes")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        cells = read_tsv(args.cells, ("instance", "cell", "unit", "class", "mW"))
        flops = read_tsv(args.flops, ("instance", "cell", "unit", "gate", "register", "changes",
                                      "changes_dwell_end_idle", "changes_ffactor_idle"))
        activity = json.loads(Path(args.activity).read_text())
    except (OSError, ValueError, EstimateError) as error:
        print(f"FAIL estimates: {error}")
        return 1

    power = {row["instance"]: float(row["mW"]) for row in cells}
    missing = [flop["instance"] for flop in flops if flop["instance"] not in power]
    if missing:
        print(f"FAIL estimates: {len(missing)} flops have no power, {', '.join(missing[:3])}")
        return 1
    cycles = activity["cycles"]
    valid_share = activity["samples"] / cycles
    by_class = defaultdict(list)
    for row in cells:
        by_class[(row["unit"], row["class"])].append(float(row["mW"]))
    gate_mw = statistics.mean(float(row["mW"]) for row in cells if row["class"] == "clock gates")

    # Clock-pin power of a flop: the median of free-running flops of its cell
    # whose register hardly changed in the workload
    still = defaultdict(list)
    for flop in flops:
        if flop["gate"] == "-" and flop["changes"] != "-" and int(flop["changes"]) <= STILL_SHARE * cycles:
            still[flop["cell"]].append(power[flop["instance"]])
    if not still:
        print("FAIL estimates: no free-running flop whose register holds still")
        return 1
    floor = {cell: statistics.median(values) for cell, values in still.items()}
    common = max(still, key=lambda cell: len(still[cell]))

    def clock_pin(flop):
        return floor.get(flop["cell"], floor[common])

    def changes(flop, column="changes"):
        return None if flop[column] == "-" else int(flop[column])

    free = [flop for flop in flops if flop["gate"] == "-"]
    rows = []
    notes = []

    # Pass-active enable of the dwell-end and F-factor datapath
    for unit, (label, column) in PASS_UNITS.items():
        datapath = [flop for flop in free if flop["unit"] == unit and not has_reset(flop["cell"])]
        unit_flops = [flop for flop in flops if flop["unit"] == unit]
        idle_share = activity["pass_idle_cycles"][label] / cycles
        pins = sum(clock_pin(flop) for flop in datapath)
        leaves = sum(by_class[(unit, "clock tree")]) * len(datapath) / len(unit_flops)
        gates = math.ceil(len(datapath) / GATE_FANOUT)
        saved = (pins + leaves) * idle_share - gates * gate_mw
        whole = sum(power[flop["instance"]] for flop in datapath)
        counted = [flop for flop in datapath if changes(flop) is not None]
        idle_changes = sum(changes(flop, column) for flop in counted)
        all_changes = sum(changes(flop) for flop in counted)
        idle_rate = idle_changes / (len(counted) * activity["pass_idle_cycles"][label]) if counted else 0.0
        busy_cycles = cycles - activity["pass_idle_cycles"][label]
        busy_rate = (all_changes - idle_changes) / (len(counted) * busy_cycles) if counted and busy_cycles else 0.0
        rows.append([f"Pass-active enable, ``{unit}`` datapath",
                     f"{len(datapath):,} flops without reset ({pins:.2f} mW of clock pins) and "
                     f"{leaves:.2f} mW of tree leaves, idle {100 * idle_share:.1f}% of cycles, "
                     f"less {gates} gates", saved])
        logic = sum(by_class[(unit, "logic")])
        notes.append(f"{unit}: {len(datapath):,} of {len(unit_flops):,} flops are datapath, drawing {whole:.2f} mW "
                     f"in all; their registers change in {100 * idle_rate:.1f}% of idle cycles "
                     f"and {100 * busy_rate:.1f}% of busy ones; with their data and the unit's "
                     f"{logic:.2f} mW of logic the enable saves at most {(whole + leaves + logic) * idle_share:.1f} mW")

    # A gate on each SRAM port, open in its access cycles
    port_saved = 0.0
    ports = 0
    parts = []
    duty = activity["duty"]
    for memory in sorted({label.rsplit(" ", 1)[0] for label in duty if label.startswith("u_")}):
        macro = sum(by_class[(memory, "SRAMs")])
        for port in ("write", "read"):
            share = duty[f"{memory} {port}"]
            port_saved += macro / 2 * (1 - share)
            ports += 1
        parts.append(macro)
    rows.append(["Gate on each SRAM port",
                 f"half of each macro's Liberty power ({min(parts):.2f} to {max(parts):.2f} mW a macro) "
                 f"times the port's idle share, less {ports} gates", port_saved - ports * gate_mw])

    # Load enables of per-pulse and per-dwell words
    slow = [flop for flop in free if flop["unit"] in LOAD_UNITS and changes(flop) is not None
            and changes(flop) <= SLOW_SHARE * cycles]
    saved = sum(clock_pin(flop) * (1 - changes(flop) / cycles) for flop in slow)
    slow_registers = {flop["register"] for flop in slow}
    for unit in LOAD_UNITS:
        mine = [flop for flop in slow if flop["unit"] == unit]
        notes.append(f"{unit}: {len(mine)} flops of {len({flop['register'] for flop in mine})} slow registers, "
                     f"{sum(clock_pin(flop) * (1 - changes(flop) / cycles) for flop in mine):.2f} mW")
    gates = len(slow_registers)
    rows.append(["Load enables, clutter predictor and tracker words",
                 f"{len(slow):,} flops of {len(slow_registers)} registers that change in at most "
                 f"{100 * SLOW_SHARE:g}% of cycles, clock pins times the cycles they hold, less {gates} gates",
                 saved - gates * gate_mw])

    # Stage valids of the derotator, notch and pulse pair
    slow_names = {flop["instance"] for flop in slow}
    stages = [flop for flop in free if flop["unit"] in STAGE_UNITS and flop["instance"] not in slow_names]
    pins = sum(clock_pin(flop) for flop in stages)
    gates = math.ceil(len(stages) / GATE_FANOUT)
    rows.append(["Stage valids, derotator, notch and pulse pair",
                 f"{len(stages):,} free flops ({pins:.2f} mW of clock pins) times the "
                 f"{100 * (1 - valid_share):.1f}% of cycles without a sample, less {gates} gates",
                 pins * (1 - valid_share) - gates * gate_mw])

    # Operands held over invalid cycles
    logic = sum(sum(by_class[(unit, "logic")]) for unit in DATA_UNITS)
    rows.append(["Data gating of multiplier and CORDIC operands",
                 f"logic of the derotator, notch and pulse pair ({logic:.2f} mW) times the cycles without a sample, "
                 "an upper bound", logic * (1 - valid_share)])

    lines = [".. list-table:: Estimated savings in the workload at tt", "   :header-rows: 1", "",
             "   * - Measure", "     - Computed from", "     - Saved (mW)"]
    for measure, source, milliwatts in rows:
        lines += [f"   * - {measure}", f"     - {source}", f"     - {milliwatts:.1f}"]
    Path(args.rst).write_text("\n".join(lines) + "\n")
    print(Path(args.rst).read_text())
    print("clock pin of a flop whose register hardly changed: " +
          ", ".join(f"{cell.replace('sky130_fd_sc_hd__', '')} {1000 * value:.2f} uW ({len(still[cell])})"
                    for cell, value in sorted(floor.items())))
    print(f"a clock gate draws {1000 * gate_mw:.1f} uW on average; samples in {100 * valid_share:.1f}% of cycles")
    for note in notes:
        print(note)
    print(f"PASS estimates: {len(rows)} measures, {sum(row[2] for row in rows):.1f} mW in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
