#!/usr/bin/env python3
"""Cells and nets that a layout change added, removed, resized, moved or rerouted, from two DEFs."""

import argparse
import hashlib
import re
import sys


def read_def(path, fill):
    components = {}
    wiring = {}
    section = None
    current = None
    parts = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    current = words[1:]
                else:
                    current += words
                if line.rstrip().endswith(";"):
                    name, master = current[0], current[1]
                    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(current))
                    if not match:
                        sys.exit(f"eco_figures: no place for {name} in {path}")
                    if not fill.match(master):
                        components[name] = (master, match.groups())
                    current = None
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    parts = []
                parts.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(parts)
                    routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                    pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0])
                    wiring[current] = (hashlib.sha1(routing.encode()).hexdigest(), tuple(sorted(pins)))
                    current = None
    if not components or not wiring:
        sys.exit(f"eco_figures: no components or nets in {path}")
    return components, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--fill", default=r"sky130_fd_sc_hd__fill_\d+$", help="masters of filler cells, left out")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    fill = re.compile(args.fill)

    start_cells, start_nets = read_def(args.start, fill)
    final_cells, final_nets = read_def(args.final, fill)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != final_cells[name][1])
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    rerouted = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name][0] != final_nets[name][0])
    repinned = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name][1] != final_nets[name][1])
    unrouted = sorted(name for name in final_nets if not final_nets[name][0] or final_nets[name][0] == hashlib.sha1(b"").hexdigest())

    lines = [f"cells_added {len(added)}",
             f"cells_removed {len(removed)}",
             f"cells_resized {len(resized)}",
             f"cells_moved {len(moved)}",
             f"nets_new {len(new_nets)}",
             f"nets_removed {len(gone_nets)}",
             f"nets_rerouted {len(rerouted)} (frozen nets whose wires differ; {len(repinned)} of them with changed pins)",
             f"nets_rerouted_total {len(rerouted) + len(new_nets)} (with the new nets)"]
    lines += [f"moved {name} {start_cells[name][1]} to {final_cells[name][1]}" for name in moved]
    lines += [f"resized {name} {start_cells[name][0]} to {final_cells[name][0]}" for name in resized]
    lines += [f"rerouted_unchanged_pins {name}" for name in rerouted if name not in repinned]
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as out:
        out.write(text)
    sys.stdout.write("\n".join(lines[:8]) + "\n")
    if moved:
        sys.exit(f"eco_figures: FAIL {len(moved)} frozen cells moved")


if __name__ == "__main__":
    main()
