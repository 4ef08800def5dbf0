#!/usr/bin/env python3
"""Run a check on a faulty input and pass only if the check rejects it with the expected verdict."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the fault, for the report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--expect", required=True, action="append",
                        help="pattern that the log must hold, such as the check's own FAIL line; may be repeated")
    parser.add_argument("--show", default=r"^(  \S.*|FAIL .*)$", help="lines of the log to repeat")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("FAIL no command given")
        sys.exit(1)

    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        print(f"FAIL {args.name}: cannot run {command[0]}")
        sys.exit(1)
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    Path(args.log).write_text(result.stdout)

    for line in re.findall(args.show, result.stdout, re.M):
        print(f"  {line}")
    if result.returncode == 0:
        print(f"FAIL {args.name}: the check passed the faulty input (log {args.log})")
        sys.exit(1)
    missing = [pattern for pattern in args.expect if not re.search(pattern, result.stdout, re.M)]
    if missing:
        print(f"FAIL {args.name}: the log lacks {' and '.join(missing)} (log {args.log})")
        sys.exit(1)
    print(f"rejected {args.name}")


if __name__ == "__main__":
    main()
