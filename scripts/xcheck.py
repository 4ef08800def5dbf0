#!/usr/bin/env python3
"""Run cases of the bench in four states and check that no control output is ever unknown."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

SIGNALS = ["smp_ready", "alert_valid", "alert_last", "refl_out_valid", "pready", "pslverr"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run_case(args, file_list, case):
    command = shlex.split(args.sim.replace("FILE_LIST", str(file_list)))
    command += [f"+test={case}", f"+cases={args.cases}", f"+xcheck_cycles={args.cycles}"]
    log = Path(args.work) / f"{case}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        fail(f"simulator not found: {command[0]}")
    except subprocess.TimeoutExpired:
        fail(f"{case}: the simulation did not end within {args.timeout} s")
    log.write_text(result.stdout)

    totals = re.search(r"^XCHECK edges (\d+) clk_cycles (\d+) pclk_cycles (\d+) alert_words (\d+) "
                       r"samples (\d+) apb_transfers (\d+)$", result.stdout, re.M)
    unknown = {name: int(count) for name, count in
               re.findall(r"^XCHECK signal (\w+) unknown_edges (\d+) ", result.stdout, re.M)}
    verdict = re.search(r"^XCHECK (PASS|FAIL)", result.stdout, re.M)
    bench = re.search(r"^BENCH (PASS|FAIL.*)$", result.stdout, re.M)
    if totals is None or sorted(unknown) != sorted(SIGNALS) or verdict is None:
        tail = [line for line in result.stdout.splitlines() if "warning" not in line][-6:]
        print(f"  {case}: no complete summary from the bench (exit {result.returncode}); log {log}")
        for line in tail:
            print(f"    {line}")
        return None
    edges, clk_cycles, pclk_cycles, alert_words, samples, transfers = (int(value) for value in totals.groups())
    problems = []
    if result.returncode != 0:
        problems.append(f"exit {result.returncode}")
    if clk_cycles < args.min_cycles:
        problems.append(f"only {clk_cycles} clk cycles")
    if samples == 0 or alert_words == 0 or transfers == 0:
        problems.append("no traffic on one of the interfaces")
    first = dict(re.findall(r"^XCHECK signal (\w+) unknown_edges \d+ first (\S+)$", result.stdout, re.M))
    for name in SIGNALS:
        if unknown[name]:
            problems.append(f"{name} unknown at {unknown[name]} edges from {first.get(name, '?')} ns")
    if verdict.group(1) != "PASS" and not any(unknown.values()):
        problems.append("the watch gave FAIL")
    return {
        "case": case, "clk": clk_cycles, "pclk": pclk_cycles, "edges": edges, "samples": samples,
        "words": alert_words, "apb": transfers, "unknown": unknown, "problems": problems,
        "bench": bench.group(1).split(":")[0] if bench else "ran",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command, FILE_LIST standing for the file list")
    parser.add_argument("--source", nargs="+", required=True)
    parser.add_argument("--define", nargs="*", default=[])
    parser.add_argument("--include", nargs="*", default=[])
    parser.add_argument("--replace", nargs="*", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of FILE")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--test", nargs="+", required=True)
    parser.add_argument("--cycles", type=int, default=20000, help="clk cycles watched in each case")
    parser.add_argument("--min-cycles", type=int, default=2000)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    sources = list(args.source)
    for pair in args.replace:
        original, _, copy = pair.partition("=")
        if original not in sources:
            fail(f"{original} is not among the sources")
        sources[sources.index(original)] = copy
        print(f"{copy} replaces {original}")
    for path in sources:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    for case in args.test:
        if not Path(args.cases, f"{case}.stim").is_file():
            fail(f"missing case {case} in {args.cases}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    lines = [f"+define+{define}" for define in args.define] + [f"+incdir+{path}" for path in args.include] + sources
    file_list.write_text("\n".join(lines) + "\n")

    print(f"four-state watch of {', '.join(SIGNALS)} at every edge of clk and pclk, "
          f"from the assertion of both resets, for up to {args.cycles} clk cycles a case")
    results = [run_case(args, file_list, case) for case in args.test]

    print()
    print(f"{'case':14} {'clk':>6} {'pclk':>6} {'edges':>7} {'samples':>7} {'words':>6} {'apb':>4}  "
          f"{'bench':5}  unknown edges")
    for case, result in zip(args.test, results):
        if result is None:
            print(f"{case:14} no result")
            continue
        unknown = ", ".join(f"{name} {count}" for name, count in result["unknown"].items() if count) or "none"
        print(f"{case:14} {result['clk']:6} {result['pclk']:6} {result['edges']:7} {result['samples']:7} "
              f"{result['words']:6} {result['apb']:4}  {result['bench']:5}  {unknown}")

    broken = [case for case, result in zip(args.test, results) if result is None or result["problems"]]
    for case, result in zip(args.test, results):
        for problem in result["problems"] if result else []:
            print(f"  {case}: {problem}")
    if broken:
        fail(f"xcheck: {len(broken)} of {len(results)} cases ({' '.join(broken)})")
    print(f"PASS xcheck: no control output unknown at any edge in {len(results)} cases")


if __name__ == "__main__":
    main()
