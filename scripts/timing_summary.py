#!/usr/bin/env python3
"""Judge the setup timing lines of a netlist run: every path group met, as synthesized or once buffered."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ["clk", "pclk", "path_delay", "asynchronous"]
STAGES = ["synthesized", "buffered"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--judge", choices=STAGES, default="buffered", help="the stage whose slack decides")
    parser.add_argument("--label", default="timing")
    args = parser.parse_args()

    try:
        text = Path(args.log).read_text()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")

    cells = re.search(r"^TIMING cells (\d+) flops (\d+) buffers (\d+) macros (\d+)$", text, re.M)
    buffered_cells = re.search(r"^TIMING buffered cells (\d+)$", text, re.M)
    periods = dict(re.findall(r"^TIMING clock (\w+) period (\S+)$", text, re.M))
    slacks = {}
    for stage, group, wns, failing in re.findall(r"^TIMING (\w+) group (\w+) wns (\S+) failing (\d+)$", text, re.M):
        slacks[(stage, group)] = (None if wns == "none" else float(wns), int(failing))
    missing = [f"{stage} {group}" for stage in STAGES for group in GROUPS if (stage, group) not in slacks]
    if cells is None or buffered_cells is None or missing or "clk" not in periods:
        fail(f"{args.log} lacks lines ({', '.join(missing) or 'cell counts or clocks'}); did the run end early?")
    if abs(float(periods["clk"]) - args.period) > 1e-3:
        fail(f"clk has a period of {periods['clk']} ns in the constraints, not {args.period}")

    total, flops, buffers, macros = (int(value) for value in cells.groups())
    print(f"{args.label}: {total} cells ({flops} flops, {buffers} buffers, {macros} macros), "
          f"{buffered_cells.group(1)} once wide nets are buffered")
    print(f"clocks: " + ", ".join(f"{name} {float(period):g} ns" for name, period in sorted(periods.items())))
    print()
    print(f"{'path group':14} {'synthesized':>12} {'failing':>8} {'buffered':>10} {'failing':>8}")
    for group in GROUPS:
        row = []
        for stage in STAGES:
            wns, failing = slacks[(stage, group)]
            row.append(f"{'-' if wns is None else f'{wns:.3f}':>10} {failing:>8}")
        print(f"{group:14} {row[0]:>21} {row[1]:>19}")

    judged = [slacks[(args.judge, group)] for group in GROUPS]
    worst = min(wns for wns, _ in judged if wns is not None)
    failing = sum(count for _, count in judged)
    if worst < 0 or failing:
        fail(f"{args.label}: setup missed, worst slack {worst:.3f} ns over {failing} endpoints ({args.judge})")
    print(f"PASS {args.label}: setup met at {args.period:g} ns, worst slack {worst:.3f} ns ({args.judge})")


if __name__ == "__main__":
    main()
