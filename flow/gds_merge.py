"""Stream the final DEF to GDS with the cells' and SRAMs' own layouts."""

import argparse
import os
import sys

import klayout.db as db

# Drawing and pin datatypes of met1 to met5
METALS = (68, 69, 70, 71, 72)
PIN = 16
DRAWING = 20

# Name prefix of the via cells that the .lyt gives the DEF reader
VIA_PREFIX = "VIA_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt names its LEF files relative to the DEF's folder, and a DEF
    # streamed from elsewhere then loses its vias with only a warning. The
    # LEF list is therefore replaced by absolute paths.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")
    if layout.top_cells()[0].name != args.top or len(layout.top_cells()) != 1:
        sys.exit(f"gds_merge: unexpected top cells {[cell.name for cell in layout.top_cells()]}")

    # The reader draws each cell from its LEF. Those drawings are dropped, so
    # that only the layouts in the GDS files remain, and a cell that none of
    # them holds is left empty and found below. Vias of the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells have no layout in the GDS files, such as {empty[:5]}")

    # Pin shapes of the top also become drawn metal, so that wires of a
    # parent reach them.
    copied = 0
    for metal in METALS:
        pin = layout.find_layer(metal, PIN)
        if pin is None:
            continue
        drawing = layout.layer(metal, DRAWING)
        shapes = top.shapes(pin)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape.polygon)
                copied += 1

    # Keep only the top's own tree, which drops the unused cells of the
    # libraries.
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)
    result.write(args.out)
    print(f"gds_merge: {args.out}, {len(list(top.each_child_cell()))} cell masters, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
