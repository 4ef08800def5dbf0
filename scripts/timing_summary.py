#!/usr/bin/env python3
"""Tabulate the timing lines of the IHP netlist runs and judge the slack with wires estimated from a placement."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ["clk", "pclk", "path_delay", "asynchronous", "removal"]
STAGES = {
    "synthesized": "no wires",
    "buffered": "no wires, buffered",
    "placed": "placed, wires",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", nargs="+", required=True, help="logs of the netlist and placement runs")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--judge", choices=STAGES, default="placed", help="the stage whose slack decides")
    parser.add_argument("--label", default="timing")
    args = parser.parse_args()

    text = ""
    for log in args.log:
        try:
            text += Path(log).read_text()
        except OSError as error:
            fail(f"cannot read {log}: {error}")

    cells = re.search(r"^TIMING cells (\d+) flops (\d+) buffers (\d+) macros (\d+)$", text, re.M)
    stage_cells = dict(re.findall(r"^TIMING (\w+) cells (\d+)$", text, re.M))
    periods = dict(re.findall(r"^TIMING clock (\w+) period (\S+)$", text, re.M))
    slacks = {}
    for stage, group, wns, failing in re.findall(r"^TIMING (\w+) group (\w+) wns (\S+) failing (\d+)$", text, re.M):
        slacks[(stage, group)] = (None if wns == "none" else float(wns), int(failing))
    missing = [f"{stage} {group}" for stage in STAGES for group in GROUPS if (stage, group) not in slacks]
    missing += [f"{stage} cells" for stage in ("buffered", "placed") if stage not in stage_cells]
    if cells is None or missing or "clk" not in periods:
        fail(f"{' '.join(args.log)} lack lines ({', '.join(missing) or 'cell counts or clocks'}); did a run end early?")
    if abs(float(periods["clk"]) - args.period) > 1e-3:
        fail(f"clk has a period of {periods['clk']} ns in the constraints, not {args.period}")

    total, flops, buffers, macros = (int(value) for value in cells.groups())
    print(f"{args.label}: {total} cells ({flops} flops, {buffers} buffers, {macros} macros) as synthesized, "
          f"{stage_cells['buffered']} buffered without wires, {stage_cells['placed']} placed and repaired")
    print("clocks: " + ", ".join(f"{name} {float(period):g} ns" for name, period in sorted(periods.items())))
    print("clocks are ideal; the placed stage has wires estimated from the placement")
    print()
    print(f"{'worst slack, ns':16}" + "".join(f"{label:>20} {'failing':>8}" for label in STAGES.values()))
    for group in GROUPS:
        row = ""
        for stage in STAGES:
            wns, failing = slacks[(stage, group)]
            row += f"{'-' if wns is None else f'{wns:.3f}':>20} {failing:>8}"
        print(f"{group:16}{row}")

    judged = {group: slacks[(args.judge, group)] for group in GROUPS}
    if judged["clk"][0] is None or judged["asynchronous"][0] is None:
        fail(f"{args.label}: no clk or recovery path was timed ({STAGES[args.judge]})")
    short = [f"{group} {wns:.3f} ns over {failing} endpoints" for group, (wns, failing) in judged.items()
             if failing or (wns is not None and wns < 0)]
    if short:
        fail(f"{args.label}: missed at {args.period:g} ns ({STAGES[args.judge]}): {', '.join(short)}")
    worst = min(wns for wns, _ in judged.values() if wns is not None)
    print(f"PASS {args.label}: met at {args.period:g} ns ({STAGES[args.judge]}), worst slack {worst:.3f} ns, "
          f"clk {judged['clk'][0]:.3f} ns, recovery {judged['asynchronous'][0]:.3f} ns")


if __name__ == "__main__":
    main()
