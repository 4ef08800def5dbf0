#!/usr/bin/env python3
"""Metal density of a GDS over the die and in windows, against the kit's density deck."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

LAYERS = ("li1", "m1", "m2", "m3", "m4", "m5")


def fail(message):
    print(f"FAIL density: {message}")
    sys.exit(1)


def parse_wildcard(text):
    """'68/0-4,6-9,45-*' as a layer number and a test on datatypes."""
    match = re.fullmatch(r"(\d+)/([\d,*-]+)", text)
    if not match:
        fail(f"cannot read the layer wildcard '{text}' of the deck")
    ranges = []
    for part in match.group(2).split(","):
        low, _, high = part.partition("-")
        if not _:
            high = low
        ranges.append((int(low), math.inf if high == "*" else int(high)))
    return int(match.group(1)), lambda datatype: any(low <= datatype <= high for low, high in ranges)


def read_deck(path):
    """Layers, fill layers and limits as the kit's deck states them."""
    if not Path(path).is_file():
        fail(f"no deck at {path}")
    text = Path(path).read_text()
    wildcards = dict(re.findall(r'^\s*(\w+)_wildcard\s*=\s*"([^"]+)"', text, re.M))
    boundary = re.search(r"chip_boundary\s*=\s*input\((\d+),\s*(\d+)\)", text)
    if not boundary:
        fail(f"{path}: no chip boundary layer")
    rules = {}
    pattern = r'if (\w+)_ca_density\s*(?:<|&lt;)\s*([0-9.]+)\s*\n(?:\s*#.*\n)*\s*chip_boundary\.output\("([\w.]+)"'
    for name, limit, rule in re.findall(pattern, text):
        rules[name] = (float(limit), rule)
    layers = {}
    for name in LAYERS:
        if name not in wildcards or f"{name}fill" not in wildcards or name not in rules:
            fail(f"{path}: no layer, fill layer or limit for {name}")
        layers[name] = {
            "drawn": parse_wildcard(wildcards[name]),
            "fill": parse_wildcard(wildcards[f"{name}fill"]),
            "min_clear": rules[name][0],
            "rule": rules[name][1],
        }
    return (int(boundary.group(1)), int(boundary.group(2))), layers


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(ix, iy)] = float(value)


def tile_areas(layout, top, indexes, origin, tile, counts, threads):
    """Merged area of the given layers in each tile, in dbu squared."""
    processor = db.TilingProcessor()
    processor.input("shapes", db.RecursiveShapeIterator(layout, top, indexes))
    processor.dbu = layout.dbu
    processor.tile_origin(origin[0], origin[1])
    processor.tile_size(tile, tile)
    processor.tiles(counts[0], counts[1])
    processor.threads = threads
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, to_f(shapes.area(_tile.bbox)))")
    processor.execute("density")
    return receiver.areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the kit's density deck (met_min_ca_density.lydrc)")
    parser.add_argument("--top", default="")
    parser.add_argument("--window", type=float, default=700.0, help="window side in um")
    parser.add_argument("--step", type=float, default=70.0, help="window step in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        fail(f"no GDS at {args.gds}")
    boundary_layer, layers = read_deck(args.deck)

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]

    # Die
    boundary_index = layout.find_layer(*boundary_layer)
    if boundary_index is None:
        fail(f"{args.gds} has no chip boundary ({boundary_layer[0]}/{boundary_layer[1]})")
    die = db.Region(top.begin_shapes_rec(boundary_index)).merged()
    if die.is_empty():
        fail(f"{args.gds}: the chip boundary is empty")
    die_box = die.bbox()
    die_area = die.area()
    if die_area != die_box.area():
        fail("the chip boundary is not one rectangle")
    width_um = die_box.width() * layout.dbu
    height_um = die_box.height() * layout.dbu

    # Tiles of one step, clipped to the die
    counts = (math.ceil(width_um / args.step - 1e-9), math.ceil(height_um / args.step - 1e-9))
    per_window = round(args.window / args.step)
    if abs(per_window * args.step - args.window) > 1e-6 or per_window > min(counts):
        fail(f"a window of {args.window} um must be a whole number of {args.step} um steps and fit the die")
    origin = (die_box.left * layout.dbu, die_box.bottom * layout.dbu)
    tile_dbu = round(args.step / layout.dbu)
    tile_area = {}
    for ix in range(counts[0]):
        for iy in range(counts[1]):
            box = db.Box(die_box.left + ix * tile_dbu, die_box.bottom + iy * tile_dbu,
                         die_box.left + (ix + 1) * tile_dbu, die_box.bottom + (iy + 1) * tile_dbu) & die_box
            tile_area[(ix, iy)] = float(box.area())

    print(f"density: {args.gds}, top {top.name}, die {width_um:.2f} x {height_um:.2f} um")
    print(f"density: limits from {args.deck}; windows {args.window:.0f} x {args.window:.0f} um "
          f"stepped by {args.step:.0f} um, cut to the die at its top and right edges")
    print()
    print(f"{'layer':6} {'gds':>7} {'die':>7} {'max':>7}  {'window min':>10} {'window max':>10}  "
          f"{'rule':10} result")

    failed = []
    for name, rule in layers.items():
        drawn_layer, drawn_types = rule["drawn"]
        fill_layer, fill_types = rule["fill"]
        indexes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            wanted = ((info.layer == drawn_layer and drawn_types(info.datatype))
                      or (info.layer == fill_layer and fill_types(info.datatype)))
            if wanted and not top.bbox_per_layer(index).empty():
                indexes.append(index)
        if not indexes:
            fail(f"{args.gds} has no shapes on {name} ({drawn_layer}/*)")

        areas = tile_areas(layout, top, indexes, origin, args.step, counts, args.threads)
        if len(areas) != len(tile_area):
            fail(f"{name}: {len(areas)} tiles measured of {len(tile_area)}")
        density = sum(areas.values()) / die_area
        windows = []
        for wx in range(counts[0] - per_window + 1):
            for wy in range(counts[1] - per_window + 1):
                cells = [(wx + i, wy + j) for i in range(per_window) for j in range(per_window)]
                windows.append((sum(areas[c] for c in cells) / sum(tile_area[c] for c in cells),
                                wx * args.step, wy * args.step))
        low = min(windows)
        high = max(windows)
        maximum = 1.0 - rule["min_clear"]
        verdict = "pass" if density <= maximum else "FAIL"
        if verdict != "pass":
            failed.append(name)
        print(f"{name:6} {drawn_layer:>7} {density:7.1%} {maximum:7.0%}  {low[0]:10.1%} {high[0]:10.1%}  "
              f"{rule['rule']:10} {verdict}")
        print(f"{'':6} lowest window at ({low[1]:.0f}, {low[2]:.0f}) um, highest at ({high[1]:.0f}, {high[2]:.0f}) um")

    print()
    if failed:
        fail(f"{', '.join(failed)} above the kit's maximum density over the die")
    print(f"PASS density: {len(layers)} layers within the kit's maximum density over the die")


if __name__ == "__main__":
    main()
