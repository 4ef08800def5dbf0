"""The floorplan check passes a small legal floorplan and names the rule that each bad one breaks."""

import importlib.util
import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_floorplan.py"

ROW = 2.72
SITE = 0.46
CORE = (10.0, 10.88, 1010.0, 10.88 + 200 * ROW)
MACRO = (300.0, 200.0)
HALO = 10.0

LEF = """VERSION 5.8 ;
SITE unithd
  CLASS CORE ;
  SIZE 0.46 BY 2.72 ;
END unithd
MACRO ram
  CLASS BLOCK ;
  SIZE 300 BY 200 ;
END ram
MACRO logic
  CLASS CORE ;
  SIZE 100 BY 2.72 ;
END logic
MACRO gate
  CLASS CORE ;
  SIZE 0.46 BY 2.72 ;
END gate
MACRO sky130_fd_sc_hd__tapvpwrvgnd_1
  CLASS CORE WELLTAP ;
  SIZE 0.46 BY 2.72 ;
END sky130_fd_sc_hd__tapvpwrvgnd_1
MACRO sky130_fd_sc_hd__inv_2
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER li1 ;
        RECT 0.105 1.075 0.435 1.325 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER li1 ;
        RECT 0.525 0.255 0.855 0.885 ;
        RECT 0.605 0.885 0.855 1.485 ;
    END
  END Y
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met1 ;
        RECT 0 -0.24 1.38 0.24 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met1 ;
        RECT 0 2.48 1.38 2.96 ;
    END
  END VPWR
END sky130_fd_sc_hd__inv_2
MACRO sky130_fd_sc_hd__buf_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__buf_1
MACRO sky130_fd_sc_hd__clkdlybuf4s50_1
  CLASS CORE ;
  SIZE 3.68 BY 2.72 ;
END sky130_fd_sc_hd__clkdlybuf4s50_1
MACRO sky130_fd_sc_hd__nand2_2
  CLASS CORE ;
  SIZE 2.3 BY 2.72 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER li1 ;
        RECT 0.1 1.0 0.4 1.3 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    PORT
      LAYER li1 ;
        RECT 1.5 1.0 1.8 1.3 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER li1 ;
        RECT 0.6 1.5 1.4 2.4 ;
    END
  END Y
END sky130_fd_sc_hd__nand2_2
MACRO sky130_fd_sc_hd__sdfrtp_2
  CLASS CORE ;
  SIZE 11.96 BY 2.72 ;
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER li1 ;
        RECT 0.14 0.975 0.49 1.625 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER li1 ;
        RECT 2.735 1.355 3.12 2.465 ;
    END
  END D
  PIN SCD
    DIRECTION INPUT ;
    PORT
      LAYER li1 ;
        RECT 4.02 0.285 4.395 1.7 ;
    END
  END SCD
  PIN SCE
    DIRECTION INPUT ;
    PORT
      LAYER li1 ;
        RECT 1.465 1.07 1.73 2.465 ;
    END
  END SCE
  PIN RESET_B
    DIRECTION INPUT ;
    PORT
      LAYER li1 ;
        RECT 6.445 0.635 10.175 1.305 ;
    END
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
    PORT
      LAYER li1 ;
        RECT 11.14 0.265 11.4 2.325 ;
    END
  END Q
END sky130_fd_sc_hd__sdfrtp_2
MACRO sky130_fd_sc_hd__conb_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
  PIN HI
    DIRECTION OUTPUT ;
    PORT
      LAYER li1 ;
        RECT 0.1 1.5 0.4 2.4 ;
    END
  END HI
  PIN LO
    DIRECTION OUTPUT ;
    PORT
      LAYER li1 ;
        RECT 0.9 0.3 1.2 1.2 ;
    END
  END LO
END sky130_fd_sc_hd__conb_1
"""

CONFIG = """MACRO_HALO = 10
MACRO_STRIP = 40
MACRO_GAP = 60
SRAM_PIN_GRID = 6.9
SCAN_CHAINS = 8
SCAN_BALANCE = 0.10
SCAN_SYNC_FIRST_STAGE = first_stage
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
SPARE_GROUP_SPAN = 40
SPARE_TIE_CELL = sky130_fd_sc_hd__conb_1
SPARE_GROUP_CELLS = sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 \\
    sky130_fd_sc_hd__dfrtp_2
"""

# Spare groups stand on rows 160 and 161, 40 um apart
SPARE_ROW = CORE[1] + 160 * ROW


def floorplan(macros=None, pins=None, cells=463, chain_lengths=None, last_flop="chain{k}_last", out_path=(),
              spare_groups=0, gates=0, taps=0):
    """DEF text, and the stitch report, of a core with two SRAMs facing a channel."""
    if macros is None:
        macros = [("u_south", 50.0, CORE[1] + 40, "N"), ("u_north", 600.0, CORE[3] - 40 - MACRO[1], "FS")]
    if pins is None:
        pins = {"smp_data[0]": "west", "refl_in_data[0]": "west", "refl_out_data[0]": "east",
                "alert_valid": "east", "paddr[0]": "north", "pclk": "north", "clk": "south"}
        if spare_groups:
            pins["scan_en"] = "south"
    chain_lengths = chain_lengths or [100] * 8
    die = (0, 0, 1020, round(CORE[3] + 10.88, 2))

    def dbu(value):
        return int(round(value * 1000))

    rows = []
    for index in range(200):
        y = CORE[1] + index * ROW
        blocked = []
        for _, x, my, orient in macros:
            width, height = (MACRO[1], MACRO[0]) if orient in ("W", "E") else MACRO
            if y + ROW > my - HALO and y < my + height + HALO:
                blocked.append((x - HALO, x + width + HALO))
        start = CORE[0]
        for lx, ux in sorted(blocked) + [(CORE[2], CORE[2])]:
            count = int((lx - start) // SITE)
            if count > 0:
                rows.append(f"ROW ROW_{index}_{len(rows)} unithd {dbu(start)} {dbu(y)} N DO {count} BY 1 STEP 460 0 ;")
            start = CORE[0] + ((ux - CORE[0]) // SITE + 1) * SITE

    components = [f"- {name} ram + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;" for name, x, y, orient in macros]
    for index in range(cells):
        components.append(f"- cell{index} logic + PLACED ( {dbu(CORE[0])} {dbu(CORE[1] + 150 * ROW)} ) N ;")
    for chain in range(8):
        components.append(f"- chain{chain}_first logic + PLACED ( {dbu(CORE[0])} {dbu(CORE[1] + 150 * ROW)} ) N ;")
        components.append(f"- chain{chain}_last logic + PLACED ( {dbu(CORE[0])} {dbu(CORE[1] + 150 * ROW)} ) N ;")
        for step, master in enumerate(out_path):
            components.append(f"- out{chain}_{step} sky130_fd_sc_hd__{master} + PLACED "
                              f"( {dbu(CORE[0])} {dbu(CORE[1] + 150 * ROW)} ) N ;")
    for index in range(gates):
        components.append(f"- gate{index} gate + PLACED ( {dbu(CORE[0])} {dbu(CORE[1] + 150 * ROW)} ) N ;")
    for index in range(taps):
        components.append(f"- tap{index} sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED "
                          f"( {dbu(CORE[0])} {dbu(CORE[1] + 150 * ROW)} ) N ;")

    # Spare groups: the flop on the lower row, tie, inverter and NAND mirrored on the upper
    blockages = [f"- PLACEMENT RECT ( {dbu(CORE[0])} {dbu(CORE[1])} ) ( {dbu(CORE[0] + 5)} {dbu(CORE[1] + ROW)} ) ;"]
    spare_nets = []
    for group in range(spare_groups):
        x, upper = CORE[0] + 40 * group, SPARE_ROW + ROW
        prefix = f"spare_{group:02d}"
        components += [
            f"- {prefix}_dfrtp_2_0 sky130_fd_sc_hd__sdfrtp_2 + FIXED ( {dbu(x)} {dbu(SPARE_ROW)} ) N ;",
            f"- {prefix}_tie sky130_fd_sc_hd__conb_1 + FIXED ( {dbu(x)} {dbu(upper)} ) FS ;",
            f"- {prefix}_inv_2_1 sky130_fd_sc_hd__inv_2 + FIXED ( {dbu(x + 1.38)} {dbu(upper)} ) FS ;",
            f"- {prefix}_nand2_2_2 sky130_fd_sc_hd__nand2_2 + FIXED ( {dbu(x + 2.76)} {dbu(upper)} ) FS ;"]
        # Squares on the mirrored outputs: Y of the inverter at 1.835 to 2.465 um, of the NAND at 0.32 to 1.22 um
        blockages += [
            f"- LAYER met1 RECT ( {dbu(x + 1.93)} {dbu(upper + 2.0)} ) ( {dbu(x + 2.21)} {dbu(upper + 2.3)} ) ;",
            f"- LAYER met1 RECT ( {dbu(x + 3.46)} {dbu(upper + 0.5)} ) ( {dbu(x + 4.06)} {dbu(upper + 1.1)} ) ;"]
        spare_nets += [
            f"- {prefix}_low ( {prefix}_tie LO ) ( {prefix}_inv_2_1 A ) ( {prefix}_nand2_2_2 A ) "
            f"( {prefix}_nand2_2_2 B ) ( {prefix}_dfrtp_2_0 D ) + USE SIGNAL ;",
            f"- {prefix}_high ( {prefix}_tie HI ) ( {prefix}_dfrtp_2_0 RESET_B ) + USE SIGNAL ;",
            f"- {prefix}_dfrtp_2_0_Q ( {prefix}_dfrtp_2_0 Q ) ( cell{group} SCD ) + USE SIGNAL ;"]
    if spare_groups:
        flops = [f"spare_{group:02d}_dfrtp_2_0" for group in range(spare_groups)]
        spare_nets += [
            "- clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;",
            f"- clknet_0 ( clkbuf_0 X ) {' '.join(f'( {flop} CLK )' for flop in flops)} + USE CLOCK ;",
            f"- scan_en ( PIN scan_en ) {' '.join(f'( {flop} SCE )' for flop in flops)} + USE SIGNAL ;"]
        components.append(f"- clkbuf_0 sky130_fd_sc_hd__buf_1 + PLACED "
                          f"( {dbu(CORE[0])} {dbu(CORE[1] + 150 * ROW)} ) N ;")

    def pin(name, edge, layer, use="SIGNAL"):
        along = {"west": (0, 300), "east": (die[2], 300), "south": (500, 0), "north": (300, die[3])}[edge]
        return (f"- {name} + NET {name} + DIRECTION INPUT + USE {use}\n  + PORT\n"
                f"    + LAYER {layer} ( -70 -70 ) ( 70 70 )\n    + FIXED ( {dbu(along[0])} {dbu(along[1])} ) N ;")

    pin_lines = [pin(name, edge, "met3" if edge in ("west", "east") else "met2") for name, edge in pins.items()]
    for chain in range(8):
        pin_lines.append(pin(f"scan_in[{chain}]", "south", "met2"))
        pin_lines.append(pin(f"scan_out[{chain}]", "south", "met2"))
    pin_lines.append(pin("VDD", "west", "met5", "POWER"))
    pin_lines.append(pin("VSS", "east", "met5", "GROUND"))

    nets = []
    for chain in range(8):
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( chain{chain}_first SCD ) + USE SIGNAL ;")
        last = last_flop.format(k=chain)
        # Q, then the cells of out_path in order, then the port
        driver = f"{last} Q"
        for step, master in enumerate(out_path):
            output = "Y" if master.startswith("inv") else "X"
            nets.append(f"- out{chain}_net{step} ( {driver} ) ( out{chain}_{step} A ) + USE SIGNAL ;")
            driver = f"out{chain}_{step} {output}"
        nets.append(f"- scan_out[{chain}] ( PIN scan_out[{chain}] ) ( {driver} ) + USE SIGNAL ;")
    nets += spare_nets

    text = "\n".join([
        "VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {dbu(die[2])} {dbu(die[3])} ) ;", *rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pin_lines)} ;", *pin_lines, "END PINS",
        f"BLOCKAGES {len(blockages)} ;", *blockages, "END BLOCKAGES",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])
    report = ["# chain flops lockups first last"]
    for chain, length in enumerate(chain_lengths):
        report.append(f"chain {chain} flops {length} lockups 0 first chain{chain}_first last {last_flop.format(k=chain)}")
    return text, "\n".join(report) + "\n"


def spare_report(groups=2):
    lines = ["# group cells x y unit logic_um2"]
    for group in range(groups):
        lines.append(f"group spare_{group:02d} 4 {CORE[0] + 40 * group:.1f} {SPARE_ROW:.1f} u_test 900")
    lines.append(f"# {groups} groups, {4 * groups} spare cells")
    return "\n".join(lines) + "\n"


def run_check(folder, text, report, config=CONFIG, spares=None, start=None):
    """Exit code and output; spares is the report's text, or a path to pass as it is."""
    folder = Path(folder)
    (folder / "placed.def").write_text(text)
    (folder / "chains.txt").write_text(report)
    (folder / "config.mk").write_text(config)
    (folder / "cells.lef").write_text(LEF)
    command = [sys.executable, str(SCRIPT), "--def", str(folder / "placed.def"), "--config", str(folder / "config.mk"),
               "--chains", str(folder / "chains.txt"), "--lef", str(folder / "cells.lef")]
    if isinstance(spares, str):
        (folder / "spare_groups.txt").write_text(spares)
        command += ["--spares", str(folder / "spare_groups.txt")]
    elif spares is not None:
        command += ["--spares", str(spares)]
    if start is not None:
        (folder / "start.def").write_text(start)
        command += ["--start-def", str(folder / "start.def")]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_legal_floorplan_passes(tmp_path):
    code, output = run_check(tmp_path, *floorplan())
    assert code == 0, output
    assert "0 failures" in output


def test_scan_out_through_inverter_pair_passes(tmp_path):
    code, output = run_check(tmp_path, *floorplan(out_path=["inv_2", "inv_2", "buf_1", "buf_1"]))
    assert code == 0, output


def test_scan_out_through_hold_delay_passes(tmp_path):
    code, output = run_check(tmp_path, *floorplan(out_path=["clkdlybuf4s50_1", "buf_1"]))
    assert code == 0, output


@pytest.mark.parametrize("change, rule", [
    ({"pins": {"smp_data[0]": "east", "clk": "south"}}, "FAIL pins"),
    ({"macros": [("u_south", 50.0, CORE[1] + 40, "FS"), ("u_north", 600.0, CORE[3] - 240, "FS")]},
     "FAIL orientation"),
    ({"macros": [("u_south", 50.0, CORE[1] + 20, "N"), ("u_north", 600.0, CORE[3] - 240, "FS")]}, "FAIL strip"),
    ({"macros": [("u_south", 50.0, CORE[1] + 40, "N"), ("u_north", 380.0, CORE[1] + 40, "N")]}, "FAIL gap"),
    ({"chain_lengths": [100] * 7 + [80]}, "FAIL scan"),
    ({"chain_lengths": [100] * 7}, "FAIL scan"),
    ({"last_flop": "u_sync{k}.first_stage"}, "FAIL scan"),
    ({"cells": 60}, "FAIL utilization"),
    ({"out_path": ["inv_2", "buf_1"]}, "FAIL scan"),
    ({"out_path": ["inv_2", "inv_2", "inv_2", "buf_1"]}, "FAIL scan"),
])
def test_bad_floorplan_names_its_rule(tmp_path, change, rule):
    code, output = run_check(tmp_path, *floorplan(**change))
    assert code == 1
    assert rule in output, output


def test_signal_layer_above_met4_fails(tmp_path):
    text, report = floorplan()
    text = text.replace("- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL\n  + PORT\n    + LAYER met2",
                        "- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL\n  + PORT\n    + LAYER met5")
    code, output = run_check(tmp_path, text, report)
    assert code == 1
    assert "FAIL layers" in output


def test_routing_setting_above_met4_fails(tmp_path):
    code, output = run_check(tmp_path, *floorplan(), config=CONFIG.replace("met4", "met5"))
    assert code == 1
    assert "FAIL layers" in output


def test_missing_input_fails(tmp_path):
    text, report = floorplan()
    run_check(tmp_path, text, report)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(tmp_path / "absent.def"), "--config", str(tmp_path / "config.mk"),
         "--chains", str(tmp_path / "chains.txt"), "--lef", str(tmp_path / "cells.lef")],
        capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "FAIL input" in result.stdout


# Spare cells
SPARES = {"spare_groups": 2, "gates": 150, "taps": 300}


def test_spare_groups_pass(tmp_path):
    text, report = floorplan(**SPARES)
    code, output = run_check(tmp_path, text, report, spares=spare_report(), start=text)
    assert code == 0, output
    assert "note: spares: 2 groups, 8 cells, 1.25% of 638 standard cells" in output


def test_spares_unchecked_without_report(tmp_path):
    text, report = floorplan(**SPARES)
    code, output = run_check(tmp_path, text.replace("( spare_00_inv_2_1 A ) ", ""), report)
    assert code == 0, output
    assert "spares" not in output


def spare_failure(output, message):
    return any(line.startswith("FAIL spares:") and message in line for line in output.splitlines())


def move(name, dx, dy):
    """Edit that shifts a spare cell's place by dx, dy um."""
    def edit(text):
        match = re.search(rf"- {name} (\S+) \+ FIXED \( (\d+) (\d+) \)", text)
        x, y = int(match.group(2)) + round(dx * 1000), int(match.group(3)) + round(dy * 1000)
        return text.replace(match.group(0), f"- {name} {match.group(1)} + FIXED ( {x} {y} )")
    return edit


def replace(old, new):
    def edit(text):
        assert old in text
        return text.replace(old, new, 1)
    return edit


def drop(start):
    """Edit that removes the line starting with the given text."""
    def edit(text):
        lines = text.splitlines(keepends=True)
        kept = [line for line in lines if not line.startswith(start)]
        assert len(kept) == len(lines) - 1
        return "".join(kept)
    return edit


def add_net(line):
    return replace("END NETS", f"{line}\nEND NETS")


@pytest.mark.parametrize("edit, message", [
    (drop("- spare_01_inv_2_1 "),
     "spare_01 lacks sky130_fd_sc_hd__inv_2"),
    (replace("spare_00_inv_2_1 sky130_fd_sc_hd__inv_2", "spare_00_inv_2_1 sky130_fd_sc_hd__buf_1"),
     "has sky130_fd_sc_hd__buf_1 too"),
    (move("spare_00_nand2_2_2", 120, 0), "spare_00_nand2_2_2 stands outside the 40 um by two rows of spare_00"),
    (move("spare_01_nand2_2_2", 0, 2 * ROW), "spare_01_nand2_2_2 stands outside"),
    (replace("spare_00_inv_2_1 sky130_fd_sc_hd__inv_2 + FIXED", "spare_00_inv_2_1 sky130_fd_sc_hd__inv_2 + PLACED"),
     "1 cells of spare_00 are not FIXED"),
    (add_net("- stray ( spare_00_inv_2_1 Y ) ( cell5 A ) + USE SIGNAL ;"),
     "the open output spare_00_inv_2_1 Y is on net stray"),
    (replace("( spare_01_nand2_2_2 B ) ", ""), "1 inputs of spare_01 are off its tie nets"),
    (replace("( spare_00_dfrtp_2_0 RESET_B ) ", ""), "spare_00_dfrtp_2_0 RESET_B on no net"),
    (replace("( spare_00_tie LO ) ", "( spare_00_tie LO ) ( cell7 A ) "), "spare_00_low also holds 1 pins"),
    (replace("( spare_00_tie LO ) ", ""), "spare_00_tie does not drive spare_00_low"),
    (drop("- LAYER met1 RECT ( 51930 "),
     "no met1 blockage covers the open output spare_01_inv_2_1 Y"),
    (replace("( cell1 SCD )", "( cell1 A )"), "spare_01_dfrtp_2_0 Q reaches no scan input"),
    (replace("( spare_00_dfrtp_2_0 CLK ) ", ""), "spare_00_dfrtp_2_0 CLK is not on the tree of clk"),
    (replace("( spare_01_dfrtp_2_0 SCE )", ""), "spare_01_dfrtp_2_0 SCE is not on the tree of scan_en"),
    (lambda text: text.replace("clkbuf_0 sky130_fd_sc_hd__buf_1", "clkbuf_0 sky130_fd_sc_hd__inv_2")
     .replace("( clkbuf_0 X )", "( clkbuf_0 Y )"), "spare_01_dfrtp_2_0 CLK is not on the tree of clk"),
    (replace("END COMPONENTS",
             "- spare_07_inv_2_0 sky130_fd_sc_hd__inv_2 + FIXED ( 90000 446080 ) N ;\nEND COMPONENTS"),
     "1 spare cells belong to no group of the report, such as spare_07_inv_2_0"),
])
def test_bad_spares_name_the_rule(tmp_path, edit, message):
    text, report = floorplan(**SPARES)
    code, output = run_check(tmp_path, edit(text), report, spares=spare_report())
    assert code == 1
    assert spare_failure(output, message), output


def test_spare_moved_from_start_fails(tmp_path):
    text, report = floorplan(**SPARES)
    code, output = run_check(tmp_path, move("spare_00_tie", 0.46, 0)(text), report, spares=spare_report(),
                             start=text)
    assert code == 1
    assert "FAIL spares: spare_00_tie moved from (10.00, 448.80) FS to (10.46, 448.80) FS" in output, output


def test_spare_removed_from_start_fails(tmp_path):
    text, report = floorplan(**SPARES)
    start = replace("END COMPONENTS", "- spare_01_buf_2_3 sky130_fd_sc_hd__buf_1 + FIXED ( 60000 446080 ) N ;\n"
                    "END COMPONENTS")(text)
    code, output = run_check(tmp_path, text, report, spares=spare_report(), start=start)
    assert code == 1
    assert "FAIL spares: 1 spare cells of the start DEF are gone, such as spare_01_buf_2_3" in output, output


@pytest.mark.parametrize("spares, message", [
    (spare_report().replace("10.0 446.1", "10.5 446.1"), "spare_00 starts at (10.00, 446.08), not at (10.5, 446.1)"),
    (spare_report().replace("446.1", "446.2"), "starts at"),
    (spare_report(3), "spare_02 of the report is not in the DEF"),
    (spare_report().replace(" 4 ", " 13 ", 1), "the report gives spare_00 13 cells, the configuration 4"),
    ("# group cells x y unit logic_um2\n", "no spare groups to check"),
    (spare_report() + "group spare_02\n", "is not a group line"),
])
def test_bad_spare_report_fails(tmp_path, spares, message):
    code, output = run_check(tmp_path, *floorplan(**SPARES), spares=spares)
    assert code == 1
    assert spare_failure(output, message), output


def test_missing_spare_report_fails(tmp_path):
    code, output = run_check(tmp_path, *floorplan(**SPARES), spares=tmp_path / "absent.txt")
    assert code == 1
    assert "FAIL spares: no spare groups to check" in output, output


@pytest.mark.parametrize("change, figure", [({"gates": 0}, "1.64%"), ({"gates": 500}, "0.81%"),
                                            ({"gates": 0, "taps": 0}, "1.64%")])
def test_spare_share_out_of_range_fails(tmp_path, change, figure):
    code, output = run_check(tmp_path, *floorplan(**{**SPARES, **change}), spares=spare_report())
    assert code == 1
    assert f"FAIL spares: 8 spare cells are {figure}" in output, output


def test_spare_settings_missing_fail(tmp_path):
    config = CONFIG.split("SPARE_GROUP_SPAN")[0]
    code, output = run_check(tmp_path, *floorplan(**SPARES), config=config, spares=spare_report())
    assert code == 1
    assert "FAIL spares:" in output and "does not set SPARE_GROUP_CELLS" in output, output


def test_config_joins_continued_lines(tmp_path):
    spec = importlib.util.spec_from_file_location("check_floorplan", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    (tmp_path / "config.mk").write_text(CONFIG + "# note \\\n  NOT_A_SETTING = 1\nAFTER ?= a  # tail\n")
    values = module.read_config(tmp_path / "config.mk")
    assert values["SPARE_GROUP_CELLS"] == "sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__dfrtp_2"
    assert values["SCAN_SYNC_FIRST_STAGE"] == "first_stage"
    assert values["AFTER"] == "a"
    assert "NOT_A_SETTING" not in values
