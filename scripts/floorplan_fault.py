#!/usr/bin/env python3
"""Write a copy of a placed DEF with one fault, for checking the floorplan check."""

import argparse
import re
import sys
from pathlib import Path

CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def section_span(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;.*?^END {name}", text, re.S | re.M)
    if match is None:
        fail(f"the DEF has no {name} section")
    return match.start(), match.end()


def components(text):
    start, end = section_span(text, "COMPONENTS")
    return [(match.group(1), match.group(2))
            for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)]


def tie_enable(text, gate):
    """Move the test enable of a clock gate (the first by name if none is given) onto a tie net."""
    cells = components(text)
    gates = sorted(name for name, master in cells if CLOCK_GATE.fullmatch(master))
    if not gates:
        fail("the DEF has no clock gate")
    gate = gate or gates[0]
    if gate not in gates:
        fail(f"{gate} is not a clock gate of the DEF")
    # Spare groups have tie nets of their own, which the spare check holds
    ties = {name for name, master in cells if TIE.fullmatch(master) and not name.startswith("spare_")}

    start, end = section_span(text, "NETS")
    nets = text[start:end]
    pin = re.compile(r"\(\s*" + re.escape(gate) + r"\s+SCE\s*\)")
    if len(pin.findall(nets)) != 1:
        fail(f"the test enable of {gate} is not on exactly one net")
    tie_net = None
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.S | re.M):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        if any(inst in ties and name == "LO" for inst, name in connections):
            tie_net = match.group(1)
            break
    if tie_net is None:
        fail("the DEF has no tie net outside the spare groups")

    nets = pin.sub("", nets, count=1)
    head = re.search(r"^\s*-\s+" + re.escape(tie_net) + r"(?=\s)", nets, re.M)
    nets = nets[:head.end()] + f" ( {gate} SCE )" + nets[head.end():]
    print(f"floorplan fault: the test enable of {gate} moved onto {tie_net}")
    return text[:start] + nets + text[end:]


def move_macro(text, name, microns):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        fail("the DEF has no units")
    start, end = section_span(text, "COMPONENTS")
    place = re.compile(r"(^\s*-\s+" + re.escape(name) + r"\s+\S+.*?\+\s+(?:PLACED|FIXED)\s*\(\s*)(-?\d+)", re.S | re.M)
    match = place.search(text, start, end)
    if match is None:
        fail(f"{name} is not a placed component of the DEF")
    x = int(match.group(2)) + round(microns * int(units.group(1)))
    print(f"floorplan fault: {name} moved {microns:g} um east")
    return text[:match.start(2)] + str(x) + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie-enable", action="store_true", help="a clock gate's test enable on a tie net")
    fault.add_argument("--move", metavar="MACRO", help="a macro moved east by --by um")
    parser.add_argument("--gate", help="the clock gate for --tie-enable; default the first by name")
    parser.add_argument("--by", type=float, default=10.0)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    text = tie_enable(text, args.gate) if args.tie_enable else move_macro(text, args.move, args.by)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
