#!/usr/bin/env python3
"""Fail if RTL outside the kit wrappers names a standard cell or memory macro."""

import argparse
import re
import sys
from pathlib import Path

KIT_NAME = re.compile(r"\b(sky130_fd_\w+|sg13g2_\w+|sky130_sram_\w+|RM_IHPSG13_\w+)")
WRAPPER_DIRS = {("rtl", "sky130"), ("rtl", "ihp")}
SUFFIXES = {".sv", ".svh", ".v", ".vh"}


def is_wrapper(path):
    parts = path.resolve().parts
    return any(pair in WRAPPER_DIRS for pair in zip(parts, parts[1:]))


def strip_comments(text):
    # Blank out comments and strings but keep the newlines, so that line numbers hold.
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))

    return re.sub(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', blank, text, flags=re.S)


def source_files(targets):
    files = []
    for target in targets:
        if target.is_dir():
            files.extend(p for p in sorted(target.rglob("*")) if p.suffix in SUFFIXES)
        elif target.is_file():
            files.append(target)
        else:
            raise FileNotFoundError(target)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="*", type=Path, default=[Path("rtl")])
    args = parser.parse_args()

    try:
        files = source_files(args.paths)
    except FileNotFoundError as missing:
        print(f"check_kit_cells: no such file or folder: {missing}", file=sys.stderr)
        return 2
    if not files:
        print("check_kit_cells: no RTL files found", file=sys.stderr)
        return 2

    checked = 0
    findings = []
    for path in files:
        if is_wrapper(path):
            continue
        checked += 1
        code = strip_comments(path.read_text(encoding="utf-8"))
        for number, line in enumerate(code.splitlines(), start=1):
            for match in KIT_NAME.finditer(line):
                findings.append(f"{path}:{number}: kit cell or macro {match.group(1)} outside a wrapper")

    if checked == 0:
        print("check_kit_cells: only wrapper files given, nothing to check", file=sys.stderr)
        return 2
    for finding in findings:
        print(finding)
    if findings:
        return 1
    print(f"check_kit_cells: {checked} files, no kit cell outside the wrappers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
