#!/usr/bin/env python3
"""Pins of a block's abstract by die edge: count, layers, span and ports, as reStructuredText tables."""

import argparse
import re
import sys
from collections import defaultdict


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "END" and words[1:] == [pin["name"]]:
                if not pin["shapes"]:
                    raise SystemExit(f"FAIL {path}:{number}: pin {pin['name']} has no shape")
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise SystemExit(f"FAIL {path}:{number}: cannot read the shape")
                pin["shapes"].append((layer, *map(float, words[1:5])))
    if size is None or not pins:
        raise SystemExit(f"FAIL {path}: no block size or no pins")
    return size, pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touching = [edge for edge, hit in (("west", x0 <= 0), ("east", x1 >= width),
                                       ("south", y0 <= 0), ("north", y1 >= height)) if hit]
    return touching[0] if len(touching) == 1 else None


def along(shape, edge):
    _, x0, y0, x1, y1 = shape
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def port_groups(names):
    """Bus bits folded into name[high:low] where the bits run without a gap."""
    buses = defaultdict(list)
    order = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in buses:
            order.append(base)
        buses[base].append(bit)
    groups = []
    for base in order:
        bits = buses[base]
        if bits == [None]:
            groups.append(base)
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            groups.append(f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]")
        else:
            groups.append(f"{base}[{','.join(map(str, sorted(bits, reverse=True)))}]")
    return groups


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()
    (width, height), pins = read_lef(args.lef)

    faults = []
    signals = defaultdict(list)
    supplies = []
    for name, pin in pins.items():
        placed = defaultdict(list)
        for shape in pin["shapes"]:
            edge = edge_of(shape, width, height)
            if edge is None:
                faults.append(f"{name} has a shape off the die edge at {shape[1:]}")
                continue
            placed[edge].append(shape)
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((name, pin, placed))
        elif len(placed) != 1 or sum(map(len, placed.values())) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes on {len(placed)} edges, not one")
        else:
            edge, shapes = next(iter(placed.items()))
            signals[edge].append((along(shapes[0], edge), name, shapes[0][0]))
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)

    print(f"Block {width:g} x {height:g} um, {sum(map(len, signals.values()))} signal pins, "
          f"{len(supplies)} supply pins\n")
    rows = []
    for edge in ("west", "east", "north", "south"):
        found = sorted(signals.get(edge, []))
        if not found:
            continue
        layers = ", ".join(sorted({layer for _, _, layer in found}))
        low, high = found[0][0], found[-1][0]
        rows.append([edge, str(len(found)), layers, f"{low:.2f} to {high:.2f}",
                     ", ".join(f"``{group}``" for group in port_groups([name for _, name, _ in found]))])
    print(table(["Edge", "Pins", "Layers", "Span (um)", "Ports"], rows))
    print()

    rows = []
    for name, pin, placed in supplies:
        for edge in ("west", "east", "north", "south"):
            shapes = placed.get(edge, [])
            if not shapes:
                continue
            # The abstract may hold two shapes at one strap end, so straps are counted by position
            positions = sorted({along(shape, edge) for shape in shapes})
            widths = sorted({round(shape[4] - shape[2] if edge in ("west", "east") else shape[3] - shape[1], 3)
                             for shape in shapes})
            rows.append([f"``{name}``", pin["use"].lower(), edge, str(len(positions)),
                         ", ".join(sorted({shape[0] for shape in shapes})),
                         ", ".join(f"{width:g}" for width in widths),
                         f"{positions[0]:.2f} to {positions[-1]:.2f}"])
    print(table(["Pin", "Use", "Edge", "Straps", "Layer", "Width (um)", "Span (um)"], rows))


if __name__ == "__main__":
    main()
