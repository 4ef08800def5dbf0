"""Picture of a placed DEF with its spare groups marked."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Markers stay visible at the picture's scale
MARKER_MARGIN = 12.0


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def components(def_file):
    units = 1000
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    die = None
    inside = False
    with open(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    yield die, name, master, int(x) / units, int(y) / units, orient


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    outline_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    logic_layer = layout.layer(3, 0)
    spare_layer = layout.layer(4, 0)

    groups = defaultdict(list)
    die = None
    count = 0
    for die, name, master, x, y, orient in components(args.def_file):
        if master not in sizes:
            sys.exit(f"spare_picture: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
            continue
        if name.startswith("spare_"):
            groups[name.split("_")[1]].append(box)
        elif "sram" in master:
            top.shapes(macro_layer).insert(box)
        else:
            top.shapes(logic_layer).insert(box)
        count += 1
    if die is None or not groups:
        sys.exit(f"spare_picture: no die or no spare cells in {args.def_file}")
    top.shapes(outline_layer).insert(db.DBox(*die))
    for group, boxes in groups.items():
        bound = db.DBox()
        for box in boxes:
            bound += box
        top.shapes(spare_layer).insert(bound.enlarged(MARKER_MARGIN, MARKER_MARGIN))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placed"
    colors = {1: (0x000000, 1), 2: (0xa0a0a0, 1), 3: (0x4f77a8, 0), 4: (0xff3030, 0)}
    for number, (color, pattern) in colors.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"spare_picture: {args.out}, {count} cells, {len(groups)} spare groups")


if __name__ == "__main__":
    main()
