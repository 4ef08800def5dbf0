#!/usr/bin/env python3
"""Copy the patched sources with a register file whose writes meet a raise otherwise."""

import argparse
import shutil
import sys
from pathlib import Path

SET_LINE = "raised <= (raised & ~raised_clear) | alert_raise;"
CLEAR_WINS = "raised <= (raised | alert_raise) & ~raised_clear;"

# A write waits one more cycle in the register file than a read, so it acts a
# cycle later against the stream. The interface allows it, and the bench must
# still pass.
ACCESS_FLOP = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= take;
    end
  end
"""
SLOW_ACCESS_FLOP = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      write_wait <= 1'b0;
    end else begin
      access <= (take & ~reg_write) | write_wait;
      write_wait <= take & reg_write;
    end
  end
"""
TAKE_LINE = "assign take = req_sync & ~reg_ack & ~access & ~respond;"
SLOW_TAKE_LINE = "assign take = req_sync & ~reg_ack & ~access & ~respond & ~write_wait;"
TAKE_DECLARATION = "  logic        take;\n"

VARIANTS = {
    "clear-wins": ("a write of 1 to RAISED wins over a raise in its cycle", [(SET_LINE, CLEAR_WINS)]),
    "slow-write": ("every write acts one cycle later than a read would",
                   [(ACCESS_FLOP, SLOW_ACCESS_FLOP),
                    (TAKE_LINE, SLOW_TAKE_LINE),
                    (TAKE_DECLARATION, TAKE_DECLARATION + "  logic        write_wait;\n")]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy of the sources (build/eco/src)")
    parser.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    parser.add_argument("--output", required=True, help="folder for the changed copy")
    args = parser.parse_args()

    source, output = Path(args.source), Path(args.output)
    registers = source / "rtl" / "registers.sv"
    text = registers.read_text()
    what, edits = VARIANTS[args.variant]
    for old, new in edits:
        if text.count(old) != 1:
            print(f"FAIL {old.strip().splitlines()[0]!r} stands {text.count(old)} times in {registers}, not once")
            sys.exit(1)
        text = text.replace(old, new)

    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)
    (output / "rtl" / "registers.sv").write_text(text)
    print(f"{output}: {what}")


if __name__ == "__main__":
    main()
