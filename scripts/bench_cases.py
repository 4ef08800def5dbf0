#!/usr/bin/env python3
"""Run every case of tests/cases through the top-level bench and tabulate the verdicts."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run_case(args, file_list, case):
    command = shlex.split(args.sim.replace("FILE_LIST", str(file_list)))
    command += [f"+test={case}", f"+cases={args.cases}"]
    log = Path(args.work) / f"{case}.log"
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
    log.write_text(output)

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
        "case": case, "outcome": outcome, "passed": outcome == "pass", "seconds": seconds,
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
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--label", default="bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in args.source:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    cases = sorted(path.stem for path in Path(args.cases).glob("*.stim"))
    missing = [case for case in cases if not Path(args.cases, f"{case}.exp").is_file()]
    if not cases or missing:
        fail(f"{args.cases}: {len(cases)} cases, {len(missing)} without an expected file")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    lines = [f"+define+{define}" for define in args.define] + args.source
    file_list.write_text("\n".join(lines) + "\n")

    print(f"{args.label}: {len(cases)} cases of {args.cases}")
    results = []
    for case in cases:
        result = run_case(args, file_list, case)
        results.append(result)
        print(f"  {case}: {result['outcome']} ({result['seconds']:.0f} s)", flush=True)

    print()
    print(f"{'case':14} {'cycles':>8} {'samples':>8} {'words':>6} {'apb':>4}  result")
    for result in results:
        print(f"{result['case']:14} {result['cycles']:>8} {result['samples']:>8} {result['words']:>6} "
              f"{result['apb']:>4}  {result['outcome']}")
    failed = [result["case"] for result in results if not result["passed"]]
    if failed:
        fail(f"{args.label}: {len(failed)} of {len(results)} cases ({' '.join(failed)})")
    print(f"PASS {args.label}: all {len(results)} cases")


if __name__ == "__main__":
    main()
