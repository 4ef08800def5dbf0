"""The kit-cell check passes on the RTL and names the offending line in a bad file."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_kit_cells.py"


def run_check(*paths):
    return subprocess.run(
        [sys.executable, str(SCRIPT), *map(str, paths)],
        cwd=ROOT,
        capture_output=True,
        text=True,
    )


def test_rtl_is_clean():
    result = run_check(ROOT / "rtl")
    assert result.returncode == 0, result.stdout + result.stderr


def test_bad_file_fails_with_line():
    bad = ROOT / "tests" / "cases" / "bad_kit_cell.sv"
    result = run_check(bad)
    assert result.returncode == 1
    assert f"{bad}:9:" in result.stdout
    assert "sky130_fd_sc_hd__dfxtp_1" in result.stdout
    assert ":8:" not in result.stdout


def test_wrappers_are_allowed(tmp_path):
    wrapper = tmp_path / "rtl" / "sky130" / "clock_gate.sv"
    wrapper.parent.mkdir(parents=True)
    wrapper.write_text("module clock_gate; sky130_fd_sc_hd__sdlclkp_1 u_cell (); endmodule\n")
    plain = tmp_path / "rtl" / "top.sv"
    plain.write_text("module top; clock_gate u_gate (); endmodule\n")
    result = run_check(tmp_path / "rtl")
    assert result.returncode == 0, result.stdout + result.stderr


def test_missing_input_fails():
    result = run_check(ROOT / "no_such_folder")
    assert result.returncode == 2
