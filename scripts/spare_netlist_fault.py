#!/usr/bin/env python3
"""Write a copy of the rewired netlist with one input of a spare gate on another net."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def spare_of(report, gate):
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and words[0] == gate:
            return words[1]
    fail(f"gate {gate} is not in {report}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="rewired netlist (spare_1_rewire.v)")
    parser.add_argument("--used", required=True, help="spares_used.txt of the rewiring stage")
    parser.add_argument("--gate", required=True, help="label of the gate in the change list")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="net that the pin is moved to")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        fail(f"no netlist {args.netlist}")
    text = Path(args.netlist).read_text()
    spare = spare_of(args.used, args.gate)
    net = verilog_name(args.net)
    if not re.search(r"^\s*(wire|input|output)\b.*?\s" + re.escape(net.rstrip()) + r"\s*;", text, re.M):
        fail(f"net {args.net} is not declared in {args.netlist}")

    instance = re.search(r"^\s*\S+\s+" + re.escape(verilog_name(spare)) + r"\s*\(.*?\);", text, re.M | re.S)
    if instance is None:
        fail(f"spare {spare} not found in {args.netlist}")
    block = instance.group(0)
    connection = re.search(r"\." + re.escape(args.pin) + r"\((.*?)\)\s*[,)]", block, re.S)
    if connection is None:
        fail(f"{spare} has no pin {args.pin} in {args.netlist}")
    old = connection.group(1).strip().lstrip("\\")
    if old == args.net:
        fail(f"{spare}/{args.pin} is already on {args.net}")

    block = block[:connection.start(1)] + net + block[connection.end(1):]
    text = text[:instance.start()] + block + text[instance.end():]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"{args.output}: {args.gate} ({spare}) {args.pin} moved from {old} to {args.net}")


if __name__ == "__main__":
    main()
