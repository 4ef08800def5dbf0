#!/usr/bin/env python3
"""Copy the patched sources with RAISED set one cycle after the alert bit, from a registered raise strobe."""

import argparse
import shutil
import sys
from pathlib import Path

SET_LINE = "raised <= (raised & ~raised_clear) | alert_raise;"
DECLARATION = "logic [7:0] raised_clear;"
LATE_FLOP = """  logic [7:0] raise_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raise_late <= 8'h00;
    end else begin
      raise_late <= alert_raise;
    end
  end
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy of the sources (build/eco/src)")
    parser.add_argument("--output", required=True, help="folder for the faulty copy")
    args = parser.parse_args()

    source, output = Path(args.source), Path(args.output)
    registers = source / "rtl" / "registers.sv"
    text = registers.read_text()
    for needed in (SET_LINE, DECLARATION):
        if text.count(needed) != 1:
            print(f"FAIL '{needed}' stands {text.count(needed)} times in {registers}, not once")
            sys.exit(1)

    text = text.replace(DECLARATION, DECLARATION + "\n" + LATE_FLOP)
    text = text.replace(SET_LINE, SET_LINE.replace("alert_raise", "raise_late"))
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)
    (output / "rtl" / "registers.sv").write_text(text)
    print(f"{output}: RAISED set from raise_late, one cycle after the alert bit")


if __name__ == "__main__":
    main()
