# ============================================================================
# test_setup_paths.py  Setup and hold paths through a clock buffer that carries a reset
# ============================================================================

import pathlib
import sys

from flow_tools import run

ROOT   = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "setup_paths.py"
CASE   = ROOT / "tests" / "cases" / "hold" / "reset_buffer.sdf"


# The reset register's path through the DCCA is timed at 2375 ps: with time
# to spare it passes, and it is the one endpoint counted
def test_reset_buffer_path_met():
    result = run(sys.executable, SCRIPT, CASE, "--clock", "clk_a", "--period", "10000")
    assert "setup_paths: clk_a at 10000 ps, 1 endpoints, 0 failing" in result.stdout


# At 2000 ps the same path fails by 375 ps, and the path printed runs through
# the buffer; a report that stops at the buffer counts no endpoint at all
def test_reset_buffer_path_fails():
    result = run(sys.executable, SCRIPT, CASE, "--clock", "clk_a", "--period", "2000", check=False)
    assert result.returncode == 1, result.stdout
    assert "1 endpoints, 1 failing" in result.stdout
    assert "-375  ff_reset -> ff_capture" in result.stdout
    assert "reset_buffer/CLKO" in result.stdout


# The hold check follows the same path through the buffer: one check, whose
# slack is the min arrival (329 + 1700 + 153 = 2182 ps) less the hold time
# (213 ps); a check that stops at the buffer finds no path at all
def test_reset_buffer_path_hold_checked():
    result = run(sys.executable, ROOT / "scripts" / "hold_check.py", CASE)
    assert "hold_check: PASS, worst slack 1969 ps over 1 checks" in result.stdout
