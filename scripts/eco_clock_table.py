#!/usr/bin/env python3
"""Table of the clock-pin slew of the touched leaves, by point of the flow and corner."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="eco_clock_POINT_CORNER.txt files")
    parser.add_argument("--limit", type=float, required=True, help="clock slew limit at the typical corner (ns)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    slews = {}
    sinks = {}
    points = []
    corners = []
    for path in args.reports:
        with open(path) as handle:
            header = handle.readline()
            match = re.match(r"# (\w+) (\w+) (\w+)", header)
            if not match:
                sys.exit(f"eco_clock_table: no header in {path}")
            point, corner, _ = match.groups()
            points += [point] if point not in points else []
            corners += [corner] if corner not in corners else []
            for line in handle:
                words = line.split()
                if words and words[0] == "leaf":
                    slews[(words[1], point, corner)] = float(words[6])
                    sinks[(words[1], point)] = int(words[5])
    leaves = sorted({key[0] for key in slews})
    if not leaves:
        sys.exit("eco_clock_table: no leaves in the reports")

    columns = [(point, corner) for point in points for corner in corners]
    lines = ["# Worst clock-pin slew (ns) of the leaves that take the new registers",
             "# frozen: release 1.0, extracted; placed: after the change, placement estimate; "
             "routed: final layout, extracted",
             f"# limit {args.limit} ns at tt",
             "leaf sinks " + " ".join(f"{point}_{corner}" for point, corner in columns)]
    over = 0
    for leaf in leaves:
        count = f"{sinks.get((leaf, points[0]), 0)}->{sinks.get((leaf, points[-1]), 0)}"
        values = []
        for point, corner in columns:
            value = slews.get((leaf, point, corner))
            values.append("-" if value is None else f"{value:.3f}")
            if corner == "tt" and value is not None and value > args.limit:
                over += 1
        lines.append(f"{leaf} {count} " + " ".join(values))
    lines.append(f"# {over} tt values over the limit")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(lines) + "\n")
    if over:
        sys.exit("eco_clock_table: FAIL clock-pin slew over the limit at tt")


if __name__ == "__main__":
    main()
