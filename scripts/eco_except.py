#!/usr/bin/env python3
"""Hold the frozen check's exceptions of a sign-off configuration to the cell list that the ECO wrote."""

import argparse
import fnmatch
import sys
import tomllib


def fail(message):
    print(f"FAIL eco exceptions: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    parser.add_argument("--cells", required=True, help="the ECO's cell list: kind name master reason")
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the added registers")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            excepted = tomllib.load(handle)["frozen"]["except"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.config}: no frozen.except ({error.__class__.__name__}: {error})")
    try:
        with open(args.cells) as handle:
            rows = [line.split(maxsplit=3) for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {args.cells}: {error}")
    bad = [row for row in rows if len(row) < 4 or row[0] not in ("added", "removed", "resized")]
    if bad:
        fail(f"{args.cells}: cannot read the line {' '.join(bad[0])!r}")

    # Cell names in the DEF escape brackets, the sign-off prints them plain.
    def plain(name):
        return name.replace("\\", "")

    needed = {plain(row[1]) for row in rows if row[0] in ("removed", "resized")}
    registers = {plain(row[1]) for row in rows if row[0] == "added"
                 and any(fnmatch.fnmatchcase(plain(row[1]), pattern) for pattern in args.registers)}
    if not registers:
        fail(f"{args.cells} adds no register named {' '.join(args.registers)}")

    names = [name for name in excepted if not any(ch in name for ch in "*?[")]
    patterns = [name for name in excepted if name not in names]
    missing = sorted(name for name in needed | registers
                     if name not in names and not any(fnmatch.fnmatchcase(name, p) for p in patterns))
    extra = sorted(set(names) - needed - registers)
    unused = sorted(p for p in patterns if not any(fnmatch.fnmatchcase(name, p) for name in registers | needed))
    if missing or extra or unused:
        fail(f"{len(missing)} changed cells not excepted ({' '.join(missing[:5])}), "
             f"{len(extra)} exceptions the ECO did not change ({' '.join(extra[:5])}), "
             f"{len(unused)} patterns matching nothing ({' '.join(unused)})")
    print(f"eco exceptions: {len(needed)} removed or resized cells and {len(registers)} added registers, "
          f"each excepted once in {args.config}")


if __name__ == "__main__":
    main()
