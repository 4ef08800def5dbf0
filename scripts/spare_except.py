#!/usr/bin/env python3
"""Hold the frozen check's exceptions of a sign-off configuration to the cells that a metal-only change rewired."""

import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL spare exceptions: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    parser.add_argument("--used", required=True, help="the change's list of used spares: gate spare master x y distance")
    parser.add_argument("--change", required=True, help="the change list, whose pin lines name the other rewired cells")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            excepted = tomllib.load(handle)["frozen"]["except"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.config}: no frozen.except ({error.__class__.__name__}: {error})")
    try:
        with open(args.used) as handle:
            rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"{args.used}: {error}")
    if not rows:
        fail(f"{args.used} lists no spare")

    # Every used spare, and every other cell with a moved pin
    expected = set()
    for row in rows:
        if len(row) != 6:
            fail(f"{args.used}: unparsed line '{' '.join(row)}'")
        if not re.fullmatch(r"spare_\d+_\w+", row[1]):
            fail(f"{args.used}: {row[1]} is not a spare cell")
        expected.add(row[1])
    spares = len(expected)
    try:
        with open(args.change) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "pin":
                    if len(words) != 3 or "/" not in words[1]:
                        fail(f"{args.change}: unparsed line '{line.strip()}'")
                    expected.add(words[1].rsplit("/", 1)[0])
    except OSError as error:
        fail(f"{args.change}: {error}")
    listed = set(excepted)
    missing = sorted(expected - listed)
    extra = sorted(listed - expected)
    if missing or extra or len(excepted) != len(listed):
        fail(f"{len(missing)} not excepted {missing}, {len(extra)} excepted but unused {extra}"
             f"{', some named twice' if len(excepted) != len(listed) else ''}")
    print(f"spare exceptions: {len(listed)} names, the {spares} used spares and {len(listed) - spares} re-pinned cells")


if __name__ == "__main__":
    main()
