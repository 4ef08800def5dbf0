#!/usr/bin/env python3
"""Check that the power window of a sign-off configuration lies in an idle stretch of the workload run."""

import argparse
import json
import sys
import tomllib
from pathlib import Path


class WindowError(Exception):
    pass


def read_power(config):
    """The [power] table of a configuration, merged with those of the files it includes."""
    power = {}
    seen = set()
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            data = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise WindowError(f"cannot read the configuration {path}: {error}") from error
        power |= data.get("power", {})
        includes = data.get("include", [])
        pending.extend(Path(name) for name in ([includes] if isinstance(includes, str) else includes))
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="activity.json of the workload run")
    parser.add_argument("--config", required=True, help="sign-off configuration with a [power] window")
    args = parser.parse_args()

    try:
        power = read_power(args.config)
        for key in ("workload", "from_ns", "to_ns"):
            if key not in power:
                raise WindowError(f"{args.config} has no power.{key}")
        start, end = power["from_ns"], power["to_ns"]
        if not all(isinstance(value, (int, float)) for value in (start, end)) or start >= end:
            raise WindowError(f"{args.config}: the window {start} to {end} ns is not two times in order")
        try:
            activity = json.loads(Path(args.activity).read_text())
        except (OSError, ValueError) as error:
            raise WindowError(f"cannot read {args.activity}: {error}") from error
        if activity["run"] != power["workload"]:
            raise WindowError(f"the window is on the run {power['workload']}, the dump is of {activity['run']}")
        period = activity["period_ns"]
        windows = activity["idle_windows"]
    except (WindowError, KeyError) as error:
        print(f"FAIL idle window: {error}")
        return 1

    for window in windows:
        if window["start_ns"] <= start and end <= window["end_ns"]:
            print(f"idle stretch: cycles {window['first_cycle']:,} to {window['last_cycle']:,}, "
                  f"{window['start_ns']:,.2f} to {window['end_ns']:,.2f} ns, bus words in it {window['bus_cycles']:,}")
            print(f"PASS idle window: {start} to {end} ns of {activity['run']} is idle, "
                  f"{(start - window['start_ns']) / period:.0f} and {(window['end_ns'] - end) / period:.0f} "
                  "cycles inside the stretch")
            return 0
    stretches = ", ".join(f"{window['start_ns']:,.0f} to {window['end_ns']:,.0f}" for window in windows) or "none"
    print(f"FAIL idle window: {start} to {end} ns of {activity['run']} is not inside an idle stretch "
          f"(stretches in ns: {stretches})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
