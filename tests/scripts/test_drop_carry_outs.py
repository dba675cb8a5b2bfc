# ============================================================================
# test_drop_carry_outs.py  Unread carry outputs on a small netlist
# ============================================================================

import json
import pathlib
import re
import sys

import pytest

from flow_tools import logic_cells, run

ROOT   = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "drop_carry_outs.py"
CASE   = ROOT / "tests" / "cases" / "carry" / "adder.v"


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    work = tmp_path_factory.mktemp("carry")
    raw = work / "raw.json"
    run("yosys", "-q", "-p", f"read_verilog {CASE}; synth_ecp5 -nowidelut -top adder; write_json {raw}")
    return work, raw


def test_unread_carry_out_dropped(netlist):
    work, raw = netlist
    dropped = work / "dropped.json"
    result = run(sys.executable, SCRIPT, raw, "--top", "adder", "--output", dropped)
    assert re.search(r"drop_carry_outs: 1 of \d+ CCU2C carry outputs unread", result.stdout)

    cells = json.loads(dropped.read_text())["modules"]["adder"]["cells"]
    carry_outs = [cell["connections"]["COUT"] for cell in cells.values() if cell["type"] == "CCU2C"]
    assert carry_outs.count(["x"]) == 1

    # The adder's feed-out goes, the compare keeps its own
    assert logic_cells(raw, work) - logic_cells(dropped, work) == 2


def test_missing_top_refused(netlist):
    work, raw = netlist
    result = run(sys.executable, SCRIPT, raw, "--top", "other", "--output", work / "none.json", check=False)
    assert result.returncode and "has no module other" in result.stdout


def test_missing_direction_refused(netlist):
    work, raw = netlist
    design = json.loads(raw.read_text())
    cell = next(cell for cell in design["modules"]["adder"]["cells"].values() if cell["type"] == "CCU2C")
    del cell["port_directions"]["COUT"]
    bad = work / "bad.json"
    bad.write_text(json.dumps(design))
    result = run(sys.executable, SCRIPT, bad, "--top", "adder", "--output", work / "none.json", check=False)
    assert result.returncode and "port COUT has no direction" in result.stdout


def test_truncated_refused(netlist):
    work, raw = netlist
    cut = work / "cut.json"
    cut.write_text(raw.read_text()[:1000])
    result = run(sys.executable, SCRIPT, cut, "--top", "adder", "--output", work / "none.json", check=False)
    assert result.returncode and "cannot read" in result.stdout
