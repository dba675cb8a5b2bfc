# ============================================================================
# test_pad_paths.py  Particle-bus pad paths against the bus budget
# ============================================================================

import json
import pathlib
import sys

from flow_tools import run

ROOT   = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "pad_paths.py"
CASES  = ROOT / "tests" / "cases" / "pads"
BUDGET = CASES / "budget.rst"


def check(sdf, routed=CASES / "clean.json", budget=BUDGET):
    return run(sys.executable, SCRIPT, sdf, "--routed", routed, "--budget", budget, check=False)


# The clean case has every capture register in its pin's I/O logic at 50 ps,
# and the worst output is a fabric register 1.844 ns from its pad
def test_clean_case_passes():
    result = check(CASES / "clean.sdf")
    assert result.returncode == 0, result.stdout
    assert "pad_paths: PASS, 39 inbound and 39 outbound pins within their bounds, " \
           "worst t_in 0.050 ns, worst t_out 1.844 ns" in result.stdout
    assert "t_fwd routed 0.250 ns from pb_clk$tr_io$IOL; t_out bound 2.000 ns" in result.stdout


# With t_out equal to t_fwd, as External Interface Datasheet 3.5 states it,
# every fabric output register of pb_data is beyond its bound
def test_fabric_outputs_beyond_datasheet_bound():
    result = check(CASES / "clean.sdf", budget=ROOT / "doc" / "interface.rst")
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_data[0]: t_out 1.844 ns from u_bus.pin[0].float_out_TRELLIS_FF_Q at T, " \
           "bound 0.250 ns" in result.stdout
    assert "FAIL pin pb_valid" not in result.stdout


# A capture path through a fabric LUT takes 1.1 + 0.4 + 0.6 ns
def test_path_through_fabric_fails():
    result = check(CASES / "fabric.sdf")
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_write: t_in 2.100 ns to pb_write$tr_io$IOL, bound 1.560 ns" in result.stdout
    assert "pad_paths: FAIL, 1 failure" in result.stdout


def test_missing_pin_fails():
    result = check(CASES / "clean.sdf", routed=CASES / "missing_pin.json")
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_first has no pad cell" in result.stdout


def test_missing_path_fails():
    result = check(CASES / "no_path.sdf")
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_read: no path from the pad to a register" in result.stdout


def test_unparsed_line_fails():
    result = check(CASES / "unparsed.sdf")
    assert result.returncode == 2, result.stdout
    assert "unparsed.sdf:265: unparsed construct inside ABSOLUTE: (PATHPULSE" in result.stdout


# A capture register on bus_clk is refused even when its delay is within bound
def test_capture_on_wrong_clock_fails(tmp_path):
    text = (CASES / "clean.sdf").read_text()
    line = "(INTERCONNECT \\$gbuf\\$bus_capture_clk/CLKO pb_write\\$tr_io\\$IOL/CLK (0:0:0) (0:0:0))"
    assert text.count(line) == 1
    case = tmp_path / "wrong_clock.sdf"
    case.write_text(text.replace(line, line.replace("bus_capture_clk", "bus_clk")))
    result = check(case)
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_write: capture register pb_write$tr_io$IOL runs on bus_clk, not bus_capture_clk" \
        in result.stdout


def test_budget_without_t_in_fails(tmp_path):
    budget = tmp_path / "budget.rst"
    budget.write_text("\n".join(line for line in BUDGET.read_text().splitlines() if "(t_in)" not in line) + "\n")
    result = check(CASES / "clean.sdf", budget=budget)
    assert result.returncode == 2, result.stdout
    assert "budget figure t_in missing" in result.stdout


def test_routed_json_without_top_fails(tmp_path):
    routed = json.loads((CASES / "clean.json").read_text())
    routed["modules"]["pad_probe"]["attributes"]["top"] = "0"
    case = tmp_path / "no_top.json"
    case.write_text(json.dumps(routed))
    result = check(CASES / "clean.sdf", routed=case)
    assert result.returncode == 2, result.stdout
    assert "expected one top module, found 0" in result.stdout
