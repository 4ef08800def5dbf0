#!/usr/bin/env python3
"""Run each bench run that design.json lists through the top-level bench and tabulate the verdicts."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_runs(design_file):
    """Each plusargs entry of the bench is one run, named by its test and further settings."""
    try:
        entries = json.loads(Path(design_file).read_text())["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{design_file}: no bench run list ({error.__class__.__name__}: {error})")
    if not isinstance(entries, list) or not entries:
        fail(f"{design_file}: the bench run list is empty")

    runs = []
    for entry in entries:
        plusargs = entry.split() if isinstance(entry, str) else []
        settings = [re.fullmatch(r"\+(\w+)=(\S+)", word) for word in plusargs]
        if not plusargs or None in settings:
            fail(f"{design_file}: cannot read the bench run {entry!r}")
        values = dict(setting.groups() for setting in settings)
        if "test" not in values:
            fail(f"{design_file}: the bench run {entry!r} names no test")
        suffix = [f"{key.split('_')[0]}{value.replace('.', 'p')}" for key, value in values.items() if key != "test"]
        # +then names a second case that the bench runs after the first, in a new epoch
        cases = [values["test"]] + ([values["then"]] if "then" in values else [])
        runs.append({"name": "_".join([values["test"]] + suffix), "test": values["test"], "cases": cases,
                     "plusargs": plusargs})

    names = [run["name"] for run in runs]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        fail(f"{design_file}: bench runs named twice ({' '.join(twice)})")
    return runs


def run_bench(args, file_list, run):
    command = shlex.split(args.sim.replace("FILE_LIST", str(file_list)))
    command += run["plusargs"] + [f"+cases={args.cases}"]
    log = Path(args.work) / f"{run['name']}.log"
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output, code = result.stdout, result.returncode
    except FileNotFoundError:
        fail(f"simulator not found: {command[0]}")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    seconds = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + output)

    verdict = re.search(r"^BENCH (PASS|FAIL: .*)$", output, re.M)
    cycles = re.search(r"^FIGURE cycles (\d+)$", output, re.M)
    summary = re.search(r"^summary: (\d+) samples .*?, (\d+) alert words, (\d+) APB transfers", output, re.M)
    if code is None:
        outcome = f"time-out after {args.timeout} s"
    elif verdict is None:
        outcome = f"no verdict (exit {code})"
    elif verdict.group(1) == "PASS" and code == 0:
        outcome = "pass"
    else:
        outcome = verdict.group(1) if code == 0 else f"{verdict.group(1)} (exit {code})"
    return {
        "name": run["name"], "outcome": outcome, "passed": outcome == "pass", "seconds": seconds,
        "cycles": cycles.group(1) if cycles else "-",
        "samples": summary.group(1) if summary else "-",
        "words": summary.group(2) if summary else "-",
        "apb": summary.group(3) if summary else "-",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command, FILE_LIST standing for the file list")
    parser.add_argument("--source", nargs="+", required=True)
    parser.add_argument("--define", nargs="*", default=[])
    parser.add_argument("--design", default="design.json", help="design description holding the bench runs")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--label", default="bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run may take")
    args = parser.parse_args()

    for path in args.source:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    runs = read_runs(args.design)

    for run in runs:
        files = [f"{case}.{kind}" for case in run["cases"] for kind in ("stim", "exp")]
        missing = [name for name in files if not Path(args.cases, name).is_file()]
        if missing:
            fail(f"bench run {run['name']}: {args.cases} lacks {' and '.join(missing)}")

    # A case that no run names would go untested at sign-off as well
    cases = sorted(path.stem for path in Path(args.cases).glob("*.stim"))
    named = {case for run in runs for case in run["cases"]}
    unnamed = [case for case in cases if case not in named]
    if not cases or unnamed:
        fail(f"{args.cases}: {len(cases)} cases, of which no bench run names {' '.join(unnamed) or '-'}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    lines = [f"+define+{define}" for define in args.define] + args.source
    file_list.write_text("\n".join(lines) + "\n")

    print(f"{args.label}: {len(runs)} runs of {args.design}, cases from {args.cases}", flush=True)

    results = []
    for run in runs:
        result = run_bench(args, file_list, run)
        results.append(result)
        print(f"  {result['name']}: {result['outcome']} ({result['seconds']:.0f} s)", flush=True)

    print()
    print(f"{'run':16} {'cycles':>8} {'samples':>8} {'words':>6} {'apb':>4} {'seconds':>8}  result")
    for result in results:
        print(f"{result['name']:16} {result['cycles']:>8} {result['samples']:>8} {result['words']:>6} "
              f"{result['apb']:>4} {result['seconds']:>8.0f}  {result['outcome']}")
    failed = [result["name"] for result in results if not result["passed"]]
    if failed:
        fail(f"{args.label}: {len(failed)} of {len(results)} runs ({' '.join(failed)})")
    print(f"PASS {args.label}: all {len(results)} runs")


if __name__ == "__main__":
    main()
