#!/usr/bin/env python3
"""Copy an RTL file with one line taken out, such as the reset value of a register."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True)
    parser.add_argument("--drop", required=True, help="text of the line to take out, which must occur once")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = Path(args.source).read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.strip() == args.drop.strip()]
    if len(matches) != 1:
        print(f"FAIL '{args.drop}' stands on {len(matches)} lines of {args.source}, not one")
        sys.exit(1)
    del lines[matches[0]]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(lines))
    print(f"{args.output}: line {matches[0] + 1} of {args.source} taken out ({args.drop.strip()})")


if __name__ == "__main__":
    main()
