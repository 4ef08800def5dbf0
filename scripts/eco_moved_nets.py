#!/usr/bin/env python3
"""Sound nets that a layout change rerouted, classed by what their old wires met.

A sound net keeps its pins through the change and lost no wire to the change
script, yet its wires in the final DEF differ from the frozen DEF. For each
such net the script reports the stage whose DEF first shows the change, what
let the router move it (the freed window of the routing stage), and the first
class that its frozen wire shapes fall in:

  site/<layer>   a shape overlaps, within one spacing, the box of a new cell
                 (li1, met1, or a via between them, mcon or via1)
  pin_access     a shape lies within the window of a frozen cell on a
                 re-pinned net, that is where the new wires enter the pins
  track          a shape overlaps, within one spacing, a shape of a new or
                 rerouted wire of the change on the same layer
  other          none of these

Shapes are boxes from the DEF's routing: segments widened by half the
layer's width, vias as the pad on each of their two layers (taken as a
square of ``VIA_HALF`` around the point), and patch rectangles as written.
These are estimates of the drawn shapes, good for classing, not for DRC.
"""

import argparse
import collections
import hashlib
import re
import sys

WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
SPACING = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
VIA_HALF = {"L1M1": 130, "M1M2": 160, "M2M3": 200, "M3M4": 200, "M4M5": 800}
BIN = 2000


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        sys.exit("eco_moved_nets: no cell sizes in the LEFs")
    return sizes


def via_kind(name, generated):
    if name in generated:
        name = generated[name]
    for kind in VIA_LAYERS:
        if name.startswith(kind):
            return kind
    return None


def shapes_of(routing, generated, where):
    """Boxes (layer, x0, y0, x1, y1) of one net's routing text."""
    boxes = []
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", ";"):
            if token == "NEW":
                last = None
            index += 1
            continue
        if token in WIDTH:
            layer = token
            last = None
            index += 1
            continue
        if token in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            index += 1 if token == "TAPER" else 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if len(values) < 2:
                sys.exit(f"eco_moved_nets: bad point in {where}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and layer:
                half = WIDTH[layer] // 2
                boxes.append((layer, min(x, last[0]) - half, min(y, last[1]) - half,
                              max(x, last[0]) + half, max(y, last[1]) + half))
            last = (x, y)
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close])
            boxes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            index = close + 1
            continue
        if token == "VIRTUAL":
            index += 1
            continue
        kind = via_kind(token, generated)
        if kind is None:
            sys.exit(f"eco_moved_nets: unparsed routing word {token!r} in {where}")
        half = VIA_HALF[kind]
        for via_layer in VIA_LAYERS[kind]:
            boxes.append((via_layer if via_layer != "li1" or kind == "L1M1" else via_layer,
                          last[0] - half, last[1] - half, last[0] + half, last[1] + half))
        boxes.append(("via:" + ("mcon" if kind == "L1M1" else "via1" if kind == "M1M2" else kind),
                      last[0] - half, last[1] - half, last[0] + half, last[1] + half))
        layers = VIA_LAYERS[kind]
        layer = layers[1] if layer == layers[0] else layers[0]
        index += 1
    return boxes


def read_def(path, keep_shapes):
    """Components, net pins, routing hashes, and routing text of the nets that keep_shapes names."""
    components = {}
    pins = {}
    hashes = {}
    texts = {}
    generated = {}
    section = None
    current = None
    parts = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "NETS", "VIAS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS" and words[0] == "-":
                match = re.search(r"\+ VIARULE (\S+)", line)
                if match:
                    generated[words[1]] = match.group(1)
            elif section == "COMPONENTS":
                current = words[1:] if words[0] == "-" else current + words
                if line.rstrip().endswith(";"):
                    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(current))
                    if not match:
                        sys.exit(f"eco_moved_nets: no place for {current[0]} in {path}")
                    components[current[0]] = (current[1], int(match.group(2)), int(match.group(3)), match.group(4))
                    current = None
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    parts = []
                parts.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(parts)
                    head, _, routing = text.partition("+ ROUTED")
                    pins[current] = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0])))
                    hashes[current] = hashlib.sha1(routing.encode()).hexdigest() if routing else ""
                    if keep_shapes(current):
                        texts[current] = routing
                    current = None
    if not components or not pins:
        sys.exit(f"eco_moved_nets: no components or nets in {path}")
    return components, pins, hashes, texts, generated


def cell_box(component, sizes):
    master, x, y, orient = component
    if master not in sizes:
        sys.exit(f"eco_moved_nets: no size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Grid:
    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                self.bins[(bx, by)].append((box, item))

    def hits(self, box, grow=0):
        x0, y0, x1, y1 = box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow
        found = []
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                for (ox0, oy0, ox1, oy1), item in self.bins.get((bx, by), ()):
                    if x0 < ox1 and x1 > ox0 and y0 < oy1 and y1 > oy0:
                        found.append(item)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--patch", help="DEF after the change script, before routing")
    parser.add_argument("--route", required=True, help="DEF after the routing stage")
    parser.add_argument("--hold", help="DEF after the hold stage")
    parser.add_argument("--final", help="final DEF")
    parser.add_argument("--nets", help="nets that the change script unrouted, one per line")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs, for cell sizes")
    parser.add_argument("--changed", action="store_true",
                        help="only list the nets whose wires differ between --start and --route, or are new")
    parser.add_argument("--window", type=float, default=0.5, help="freed window of the routing stage, um")
    parser.add_argument("--fill", default=r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_\d+$")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.changed:
        _, start_pins, start_hash, _, _ = read_def(args.start, lambda name: False)
        _, route_pins, route_hash, _, _ = read_def(args.route, lambda name: False)
        changed = sorted(name for name in route_hash if route_hash[name] and route_hash[name] != start_hash.get(name))
        with open(args.output, "w") as out:
            out.write(f"# generated by scripts/eco_moved_nets.py: nets whose wires in {args.route} differ from {args.start}\n")
            out.write("".join(f"net {name}\n" for name in changed))
        print(f"eco_moved_nets: {len(changed)} nets with new or changed wires")
        return
    for name in ("patch", "hold", "final", "nets", "lef"):
        if getattr(args, name) is None:
            parser.error(f"--{name} is needed unless --changed is given")
    window = round(args.window * 1000)
    fill = re.compile(args.fill)

    unrouted = set()
    with open(args.nets) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                unrouted.add(line.split()[0])
    if not unrouted:
        sys.exit("eco_moved_nets: no nets in the change script's list")
    sizes = read_lef_sizes(args.lef)

    final_cells, final_pins, final_hash, _, _ = read_def(args.final, lambda name: False)
    start_cells, start_pins, start_hash, _, _ = read_def(args.start, lambda name: False)
    _, _, patch_hash, _, _ = read_def(args.patch, lambda name: False)
    route_cells, route_pins, route_hash, _, _ = read_def(args.route, lambda name: False)
    _, hold_pins, hold_hash, _, _ = read_def(args.hold, lambda name: False)

    common = set(start_pins) & set(final_pins)
    repinned = {name for name in common if start_pins[name] != final_pins[name]}
    new_nets = set(final_pins) - set(start_pins)
    sound = {name for name in common if name not in repinned and name not in unrouted}
    moved = sorted(name for name in sound if start_hash[name] != final_hash[name])
    change_nets = new_nets | repinned | (unrouted & set(final_pins))

    # Second pass for the shapes of the nets of interest
    _, _, _, start_text, start_generated = read_def(args.start, lambda name: name in set(moved))
    _, _, _, final_text, final_generated = read_def(args.final, lambda name: name in change_nets)

    new_cells = {name for name in final_cells if name not in start_cells and not fill.match(final_cells[name][0])}
    site_grid = Grid()
    for name in new_cells:
        site_grid.add(cell_box(final_cells[name], sizes), name)

    # Frozen cells on re-pinned nets: where the new wires enter their pins
    changed_pins = set()
    for name in repinned:
        changed_pins |= set(start_pins[name]) ^ set(final_pins[name])
    access_grid = Grid()
    access_cells = set()
    for name in repinned | (unrouted & set(start_pins)):
        for cell, pin in final_pins.get(name, start_pins.get(name, ())):
            if cell != "PIN" and cell in start_cells and cell in final_cells:
                access_cells.add(cell)
    for cell in access_cells:
        access_grid.add(cell_box(final_cells[cell], sizes), cell)

    track_grid = Grid()
    for name in change_nets:
        for box in shapes_of(final_text.get(name, ""), final_generated, name):
            if not box[0].startswith("via:"):
                track_grid.add(box[1:], (box[0], name))

    # Window of the routing stage: cells on every net without wires after the change script
    freed_grid = Grid()
    patch_open = {name for name, value in patch_hash.items() if not value}
    kinds = {}
    for name in patch_open:
        kind = "eco" if name in unrouted else "unrouted_1_0"
        for cell, pin in route_pins.get(name, ()):
            if cell == "PIN" or cell not in route_cells:
                continue
            if cell not in start_cells:
                cell_kind = "new_cell"
            elif kind == "eco":
                cell_kind = "changed_pin" if (cell, pin) in changed_pins else "frozen_cell_of_eco_net"
            else:
                cell_kind = "frozen_cell_of_unwired_1_0_net"
            if kinds.get(cell) not in ("new_cell", "changed_pin"):
                kinds[cell] = cell_kind
    for cell, cell_kind in kinds.items():
        x0, y0, x1, y1 = cell_box(route_cells[cell], sizes)
        freed_grid.add((x0 - window, y0 - window, x1 + window, y1 + window), cell_kind)

    rank = ["new_cell", "changed_pin", "frozen_cell_of_eco_net", "frozen_cell_of_unwired_1_0_net"]
    rows = []
    counts = collections.Counter()
    stages = collections.Counter()
    freed_counts = collections.Counter()
    for name in moved:
        if start_hash[name] != route_hash.get(name):
            stage = "route"
        elif route_hash.get(name) != hold_hash.get(name):
            stage = "hold"
        else:
            stage = "fill_or_final"
        boxes = shapes_of(start_text.get(name, ""), start_generated, name)
        freed = set()
        for box in boxes:
            freed.update(freed_grid.hits(box[1:]))
        freed_by = next((kind for kind in rank if kind in freed), "not_freed")
        cls = None
        for box in boxes:
            layer = box[0]
            if layer in ("li1", "met1", "via:mcon", "via:via1"):
                grow = SPACING.get(layer, 140)
                if site_grid.hits(box[1:], grow):
                    cls = "site/" + layer.replace("via:", "via_")
                    break
        if cls is None:
            for box in boxes:
                if box[0] in ("li1", "met1", "via:mcon", "via:via1") and access_grid.hits(box[1:], window):
                    cls = "pin_access"
                    break
        if cls is None:
            for box in boxes:
                if box[0] in SPACING and any(layer == box[0] for layer, _ in track_grid.hits(box[1:], SPACING[box[0]])):
                    cls = "track"
                    break
        if cls is None:
            cls = "other"
        counts[cls] += 1
        stages[stage] += 1
        freed_counts[freed_by] += 1
        rows.append(f"net {name} stage {stage} freed_by {freed_by} class {cls}")

    lines = [
        f"# generated by scripts/eco_moved_nets.py from {args.start} and {args.final}",
        f"frozen_nets {len(common)}",
        f"new_nets {len(new_nets)}",
        f"repinned_nets {len(repinned)}",
        f"unrouted_by_change_script {len(unrouted)}",
        f"sound_nets_moved {len(moved)}",
    ]
    lines += [f"class {key} {counts[key]}" for key in sorted(counts)]
    lines += [f"stage {key} {stages[key]}" for key in sorted(stages)]
    lines += [f"freed_by {key} {freed_counts[key]}" for key in sorted(freed_counts)]
    lines += [f"freed_cells {key} {sum(1 for value in kinds.values() if value == key)}" for key in rank]
    text = "\n".join(lines + rows) + "\n"
    with open(args.output, "w") as out:
        out.write(text)
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
