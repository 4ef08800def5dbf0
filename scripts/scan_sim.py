#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist and check it comes out."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8
LOCKUP_PREFIX = "scan_lockup_"

# In phase as the shift mode constraints have it, then each clock 5 ns late.
# A lockup latch keeps a crossing right for either sign of skew, a bare
# crossing only for one.
SKEWS = [(0.0, 0.0), (0.0, 5.0), (5.0, 0.0)]


def drive_family(cell):
    """A cell name without its drive strength, since repair may resize a latch."""
    return re.sub(r"_\d+$", "", cell)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_chains(path):
    lengths = {}
    lockups = {}
    listed_lockups = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain" and len(words) == 10 and words[2] == "flops" and words[4] == "lockups":
            lengths[int(words[1])] = int(words[3])
            lockups[int(words[1])] = int(words[5])
        elif words[0] == "cell" and len(words) == 5:
            if words[3] == "lockup":
                listed_lockups.append(words[4])
        else:
            fail(f"{path} line {number} not understood: {line}")
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths, lockups, listed_lockups


def netlist_lockups(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    found = {}
    for master, name in re.findall(r"^\s*(\S+)\s+(" + LOCKUP_PREFIX + r"\w+)\s*\(", text, re.M):
        found[name] = master
    return found


def simulate(args, label, clk_delay, pclk_delay, lengths):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    lines = [f"+define+{define}" for define in args.define] + args.source + [args.netlist, args.bench]
    file_list.write_text("\n".join(lines) + "\n")

    command = shlex.split(args.sim.replace("FILE_LIST", str(file_list)))
    command += [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    command += [f"+clk_delay_ns={clk_delay}", f"+pclk_delay_ns={pclk_delay}"]
    log = work / f"{label}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        fail(f"simulator not found: {command[0]}")
    except subprocess.TimeoutExpired:
        fail(f"{label}: the simulation did not end within {args.timeout} s")
    log.write_text(result.stdout)

    passed = re.findall(r"^PASS chain (\d+):", result.stdout, re.M)
    failed = re.findall(r"^FAIL .*$", result.stdout, re.M)
    verdict = re.search(r"^SCAN (PASS|FAIL)", result.stdout, re.M)
    for line in failed:
        print(f"  {label}: {line[5:]}")
    ok = (result.returncode == 0 and verdict is not None and verdict.group(1) == "PASS"
          and sorted(int(chain) for chain in passed) == list(range(CHAINS)) and not failed)
    if verdict is None:
        tail = [line for line in result.stdout.splitlines() if "warning" not in line][-5:]
        print(f"  {label}: the bench gave no verdict (exit {result.returncode}); log {log}")
        for line in tail:
            print(f"    {line}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--lockup-cell", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, FILE_LIST standing for the file list")
    parser.add_argument("--source", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--define", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in [args.netlist, args.bench] + args.source:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    lengths, lockups, listed = read_chains(args.chains)
    print(f"scan shift of {args.netlist}")
    print(f"chains from {args.chains}: {sum(lengths.values())} flops, {sum(lockups.values())} lockup latches")

    # Every lockup latch of the report must stand in the netlist, and no other
    found = netlist_lockups(args.netlist)
    problems = 0
    for name in listed:
        if name not in found:
            print(f"  lockup latch {name} of the report is not in the netlist")
            problems += 1
        elif drive_family(found[name]) != drive_family(args.lockup_cell):
            print(f"  lockup latch {name} is a {found[name]}, not a {args.lockup_cell} of any drive")
            problems += 1
    for name in sorted(set(found) - set(listed)):
        print(f"  lockup latch {name} of the netlist is not in the report")
        problems += 1
    if len(listed) != sum(lockups.values()):
        print(f"  the report counts {sum(lockups.values())} lockup latches and lists {len(listed)}")
        problems += 1

    results = []
    for clk_delay, pclk_delay in SKEWS:
        label = f"skew_clk{clk_delay:g}_pclk{pclk_delay:g}"
        results.append((clk_delay, pclk_delay, simulate(args, label, clk_delay, pclk_delay, lengths)))

    print()
    print("clk delay  pclk delay  result")
    for clk_delay, pclk_delay, ok in results:
        print(f"{clk_delay:6.1f} ns  {pclk_delay:7.1f} ns  {'pass' if ok else 'FAIL'}")
    family = drive_family(args.lockup_cell)
    matching = sum(name in found and drive_family(found[name]) == family for name in listed)
    print(f"lockup latches in the netlist: {matching} {family}_* of {len(listed)} listed")
    for chain in range(CHAINS):
        print(f"chain {chain}: {lengths[chain]} flops, {lockups[chain]} lockups")

    if problems or not all(ok for _, _, ok in results):
        fail(f"scan shift: {sum(not ok for _, _, ok in results)} of {len(results)} runs failed, "
             f"{problems} lockup discrepancies")
    print(f"PASS scan shift: {CHAINS} chains, pattern out after each chain's length in all {len(results)} runs")


if __name__ == "__main__":
    main()
