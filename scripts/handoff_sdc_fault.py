#!/usr/bin/env python3
"""Copy a hand-off SDC with the delay of one port delay line moved."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--line", required=True, help="pattern of the line to change; the first match is taken")
    parser.add_argument("--add", type=float, required=True, help="ns added to its delay")
    args = parser.parse_args()

    lines = args.sdc.read_text().splitlines()
    for index, line in enumerate(lines):
        if re.search(args.line, line):
            match = re.search(r"(-(?:max|min) )(-?\d+(?:\.\d+)?)( )", line)
            if not match:
                sys.exit(f"FAIL {args.sdc}: no -max or -min delay in {line!r}")
            value = f"{float(match.group(2)) + args.add:.4f}"
            lines[index] = line[:match.start(2)] + value + line[match.end(2):]
            print(f"{args.output}: {line}\n  became {lines[index]}")
            break
    else:
        sys.exit(f"FAIL {args.sdc}: no line matches {args.line!r}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
