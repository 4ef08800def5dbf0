#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan fault, for checking the scan shift check."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def chain_cells(report):
    cells = {}
    lockups = []
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "cell":
            cells[(int(words[1]), int(words[2]))] = words[4].replace("\\", "")
            if words[3] == "lockup":
                lockups.append(words[4])
    return cells, lockups


def instance_span(text, name):
    """Start and end of the instance NAME, written escaped or plain."""
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\b"
    match = re.search(r"^\s*\S+\s+" + escaped + r"\s*\(.*?\);", text, re.M | re.S)
    if match is None:
        fail(f"instance {name} not found in the netlist")
    return match.start(), match.end()


def pin_connection(block, pin):
    match = re.search(r"\." + pin + r"\((.*?)\)\s*[,)]", block, re.S)
    if match is None:
        fail(f"pin {pin} not found in {block[:80]}")
    return match


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    match = pin_connection(block, pin)
    block = block[:match.start(1)] + net + block[match.end(1):]
    return text[:start] + block + text[end:]


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    return pin_connection(text[start:end], pin).group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--buffer", default="sky130_fd_sc_hd__buf_1", help="cell that replaces a lockup latch")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut", metavar="CHAIN:POSITION", help="tie the scan input of that cell low")
    fault.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION", help="exchange the scan inputs of two cells")
    fault.add_argument("--bypass-lockup", nargs="?", const="", metavar="NAME",
                       help="replace a lockup latch by a buffer, the first of the report if no name is given")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    cells, lockups = chain_cells(args.chains)

    def cell_at(place):
        chain, position = (int(part) for part in place.split(":"))
        if (chain, position) not in cells:
            fail(f"no cell at chain {chain} position {position}")
        return cells[(chain, position)]

    if args.cut:
        name = cell_at(args.cut)
        text = set_pin(text, name, "SCD", "1'b0")
        description = f"scan input of {name} tied low"
    elif args.swap:
        first, second = (cell_at(place) for place in args.swap)
        first_net = get_pin(text, first, "SCD")
        second_net = get_pin(text, second, "SCD")
        text = set_pin(text, first, "SCD", second_net)
        text = set_pin(text, second, "SCD", first_net)
        description = f"scan inputs of {first} and {second} exchanged"
    else:
        name = args.bypass_lockup or (lockups[0] if lockups else "")
        if not name:
            fail("the chain report lists no lockup latch")
        start, end = instance_span(text, name)
        block = text[start:end]
        data = pin_connection(block, "D").group(1)
        output = pin_connection(block, "Q").group(1)
        indent = re.match(r"\s*", block).group(0)
        text = text[:start] + f"{indent}{args.buffer} {name} (.A({data}),\n    .X({output}));" + text[end:]
        description = f"lockup latch {name} replaced by {args.buffer}"

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"{args.output}: {description}")


if __name__ == "__main__":
    main()
