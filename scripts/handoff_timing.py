#!/usr/bin/env python3
"""Compare the timing of the hand-off views with the sign-off's, mode by mode and corner by corner."""

import argparse
import math
import re
import sys
from pathlib import Path

RPT_SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
LOG_WORST = re.compile(r"^worst slack (max|min) (-?\d+\.\d+)\s*$")
LOG_END = re.compile(r"^(\S+) \([^)]*\)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$")
LOG_SIDE = re.compile(r"^(max|min)_delay/(setup|hold) group ")


class Unread(Exception):
    pass


def report_worst(path):
    if not path.is_file():
        raise Unread(f"{path} is missing")
    slacks = [float(match.group(1)) for match in map(RPT_SLACK.match, path.read_text().splitlines()) if match]
    if not slacks:
        raise Unread(f"{path} holds no slack")
    return min(slacks)


def endpoint_table(path):
    """Worst slack of each endpoint from the sign-off's table: {(side, pin): ns}."""
    if not path.is_file():
        raise Unread(f"{path} is missing")
    table = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            raise Unread(f"{path}: cannot read the line {line!r}")
        key = (fields[1], fields[5])
        table[key] = min(float(fields[4]), table.get(key, math.inf))
    if not table:
        raise Unread(f"{path} holds no endpoint slack")
    return table


def read_log(path):
    if not path.is_file():
        raise Unread(f"{path} is missing")
    worst = {}
    table = {}
    side = None
    for line in path.read_text().splitlines():
        if line.startswith("Error"):
            raise Unread(f"{path}: {line}")
        match = LOG_WORST.match(line)
        if match:
            worst[match.group(1)] = float(match.group(2))
            continue
        match = LOG_SIDE.match(line)
        if match:
            side = match.group(1)
            continue
        match = LOG_END.match(line)
        if match:
            if side is None:
                raise Unread(f"{path}: endpoint before a group heading: {line!r}")
            key = (side, match.group(1))
            table[key] = min(float(match.group(2)), table.get(key, math.inf))
    for side in ("max", "min"):
        if side not in worst:
            raise Unread(f"{path} gives no worst {side} slack")
    if not table:
        raise Unread(f"{path} lists no endpoint")
    return worst, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off's timing folder (MODE/CORNER below it)")
    parser.add_argument("--logs", type=Path, required=True, help="folder of the hand-off timing logs, MODE_CORNER.log")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="HANDOFF=SIGNOFF corner names, such as ss=ss_100C_1v60")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    args = parser.parse_args()

    rows = []
    faults = []
    for mode in args.modes:
        for pair in args.corners:
            corner, _, signoff_corner = pair.partition("=")
            if not signoff_corner:
                parser.error(f"corner {pair!r} is not HANDOFF=SIGNOFF")
            label = f"{mode} {corner}"
            folder = args.signoff / mode / signoff_corner
            try:
                signoff = {"max": report_worst(folder / "setup.rpt"), "min": report_worst(folder / "hold.rpt")}
                signoff_ends = endpoint_table(folder / "sta.tsv")
                handoff, handoff_ends = read_log(args.logs / f"{mode}_{corner}.log")
            except Unread as error:
                faults.append(f"{label}: {error}")
                continue

            row = [mode, corner]
            for side in ("max", "min"):
                difference = handoff[side] - signoff[side]
                row += [signoff[side], handoff[side], difference]
                if abs(difference) > args.tolerance:
                    name = "setup" if side == "max" else "hold"
                    faults.append(f"{label}: worst {name} {handoff[side]:.4f} ns, sign-off {signoff[side]:.4f} ns")

            missing = sorted(set(signoff_ends) - set(handoff_ends))
            extra = sorted(set(handoff_ends) - set(signoff_ends))
            if missing:
                faults.append(f"{label}: {len(missing)} sign-off endpoints not timed, such as {missing[0][1]} ({missing[0][0]})")
            if extra:
                faults.append(f"{label}: {len(extra)} endpoints the sign-off does not time, such as {extra[0][1]} ({extra[0][0]})")
            common = set(signoff_ends) & set(handoff_ends)
            apart = max(common, key=lambda key: abs(handoff_ends[key] - signoff_ends[key]))
            spread = handoff_ends[apart] - signoff_ends[apart]
            if abs(spread) > args.tolerance:
                faults.append(f"{label}: endpoint {apart[1]} ({apart[0]}) {handoff_ends[apart]:.4f} ns, "
                              f"sign-off {signoff_ends[apart]:.4f} ns")
            rows.append(row + [len(common), spread, apart[1]])

    print(f"Hand-off timing against the sign-off (tolerance {args.tolerance * 1000:.0f} ps, ns)")
    print(f"{'mode':6} {'corner':6} {'setup so':>9} {'handoff':>9} {'diff':>8} {'hold so':>9} {'handoff':>9} {'diff':>8}"
          f" {'ends':>6} {'worst end diff':>14}")
    for row in rows:
        print(f"{row[0]:6} {row[1]:6} {row[2]:9.4f} {row[3]:9.4f} {row[4]:8.4f} {row[5]:9.4f} {row[6]:9.4f} {row[7]:8.4f}"
              f" {row[8]:6d} {row[9]:14.4f}  {row[10]}")
    for fault in faults:
        print(f"  {fault}")
    if faults or not rows:
        print("FAIL hand-off timing")
        return 1
    print("PASS hand-off timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
