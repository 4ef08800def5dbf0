#!/usr/bin/env python3
"""Copy the patched sources with ALERTS bit 16 (ANY) formed wrongly."""

import argparse
import shutil
import sys
from pathlib import Path

ANY_LINE = "control_value[16] = |alerts;"
DECLARATION = "logic [7:0] raised_clear;"

# ANY held from the alert bits at the ALERTS access before, so that a read
# returns the summary of the previous one
LATE_FLOP = """  logic any_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_late <= 1'b0;
    end else if (access & hit_alerts) begin
      any_late <= |alerts;
    end
  end
"""

VARIANTS = {
    "raised": ("ANY taken from the RAISED bits", [(ANY_LINE, "control_value[16] = |raised;")]),
    "read-late": ("ANY one read late, from a register of the alert bits at the ALERTS access before",
                  [(DECLARATION, DECLARATION + "\n" + LATE_FLOP),
                   (ANY_LINE, "control_value[16] = any_late;")]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy of the sources (build/any/src)")
    parser.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    parser.add_argument("--output", required=True, help="folder for the faulty copy")
    args = parser.parse_args()

    source, output = Path(args.source), Path(args.output)
    registers = source / "rtl" / "registers.sv"
    text = registers.read_text()
    what, edits = VARIANTS[args.variant]
    for old, new in edits:
        if text.count(old) != 1:
            print(f"FAIL '{old}' stands {text.count(old)} times in {registers}, not once")
            sys.exit(1)
        text = text.replace(old, new)

    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)
    (output / "rtl" / "registers.sv").write_text(text)
    print(f"{output}: {what}")


if __name__ == "__main__":
    main()
