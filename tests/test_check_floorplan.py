"""The floorplan check passes a small legal floorplan and names the rule that each bad one breaks."""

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
MACRO sky130_fd_sc_hd__inv_2
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__inv_2
MACRO sky130_fd_sc_hd__buf_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__buf_1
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
"""


def floorplan(macros=None, pins=None, cells=463, chain_lengths=None, last_flop="chain{k}_last", out_path=()):
    """DEF text, and the stitch report, of a core with two SRAMs facing a channel."""
    if macros is None:
        macros = [("u_south", 50.0, CORE[1] + 40, "N"), ("u_north", 600.0, CORE[3] - 40 - MACRO[1], "FS")]
    if pins is None:
        pins = {"smp_data[0]": "west", "refl_in_data[0]": "west", "refl_out_data[0]": "east",
                "alert_valid": "east", "paddr[0]": "north", "pclk": "north", "clk": "south"}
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

    text = "\n".join([
        "VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {dbu(die[2])} {dbu(die[3])} ) ;", *rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pin_lines)} ;", *pin_lines, "END PINS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])
    report = ["# chain flops lockups first last"]
    for chain, length in enumerate(chain_lengths):
        report.append(f"chain {chain} flops {length} lockups 0 first chain{chain}_first last {last_flop.format(k=chain)}")
    return text, "\n".join(report) + "\n"


def run_check(folder, text, report, config=CONFIG):
    folder = Path(folder)
    (folder / "placed.def").write_text(text)
    (folder / "chains.txt").write_text(report)
    (folder / "config.mk").write_text(config)
    (folder / "cells.lef").write_text(LEF)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(folder / "placed.def"), "--config", str(folder / "config.mk"),
         "--chains", str(folder / "chains.txt"), "--lef", str(folder / "cells.lef")],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_legal_floorplan_passes(tmp_path):
    code, output = run_check(tmp_path, *floorplan())
    assert code == 0, output
    assert "0 failures" in output


def test_scan_out_through_inverter_pair_passes(tmp_path):
    code, output = run_check(tmp_path, *floorplan(out_path=["inv_2", "inv_2", "buf_1", "buf_1"]))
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
