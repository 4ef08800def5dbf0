#!/usr/bin/env python3
"""Write a small GDS for the density check's fault runs: a die with each metal as a stripe of a given share."""

import argparse

import klayout.db as db

METALS = {"li1": 67, "m1": 68, "m2": 69, "m3": 70, "m4": 71, "m5": 72}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--share", nargs="+", default=[], metavar="LAYER=SHARE",
                        help="share of the die that a layer covers; a layer not named has none")
    parser.add_argument("--size", type=float, default=1500.0, help="die side in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_fault")
    side = round(args.size / layout.dbu)
    top.shapes(layout.layer(235, 4)).insert(db.Box(0, 0, side, side))
    for item in args.share:
        name, share = item.split("=")
        top.shapes(layout.layer(METALS[name], 20)).insert(db.Box(0, 0, round(side * float(share)), side))
    layout.write(args.output)


if __name__ == "__main__":
    main()
