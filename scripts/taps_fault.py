#!/usr/bin/env python3
"""Copy the patched sources with the top's NOTCH_TAPS default set to one tap count and cases made for another."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

DEFAULT = re.compile(r"^(\s*parameter\s+int\s+NOTCH_TAPS\s*=\s*)(\d+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy of the sources (build/eco/src)")
    parser.add_argument("--top", default="rtl/crocoite_pws.sv", help="the top's file in the copy")
    parser.add_argument("--rtl-taps", type=int, required=True, help="default given to the top")
    parser.add_argument("--case-taps", type=int, required=True, help="tap count of the cases")
    parser.add_argument("--output", required=True, help="folder for the changed copy")
    args = parser.parse_args()

    if args.rtl_taps == args.case_taps:
        print(f"FAIL the RTL and the cases are both for {args.rtl_taps} taps, so nothing differs")
        sys.exit(1)
    source, output = Path(args.source), Path(args.output)
    top = source / args.top
    text = top.read_text()
    defaults = DEFAULT.findall(text)
    if len(defaults) != 1:
        print(f"FAIL the NOTCH_TAPS default stands {len(defaults)} times in {top}, not once")
        sys.exit(1)

    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)
    (output / args.top).write_text(DEFAULT.sub(rf"\g<1>{args.rtl_taps}", text))

    # The cases come from the copy's own model, as the copy's make writes them
    cases = output / "tests" / "cases"
    result = subprocess.run([sys.executable, str(output / "model" / "gen_cases.py"), "--taps", str(args.case_taps),
                             "--out", str(cases)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (output / "gen_cases.log").write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        print(f"FAIL the model could not write the cases for {args.case_taps} taps")
        sys.exit(1)
    print(f"{output}: NOTCH_TAPS default {defaults[0][1]} set to {args.rtl_taps}, cases for {args.case_taps} taps")


if __name__ == "__main__":
    main()
