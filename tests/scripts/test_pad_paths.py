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


def edited_sdf(tmp_path, old, new):
    text = (CASES / "clean.sdf").read_text()
    assert text.count(old) == 1
    case = tmp_path / "case.sdf"
    case.write_text(text.replace(old, new))
    return case


def edited_routed(tmp_path, change):
    routed = json.loads((CASES / "clean.json").read_text())
    change(routed["modules"]["top"])
    case = tmp_path / "case.json"
    case.write_text(json.dumps(routed))
    return case


# Every bus register is in its pin's I/O logic. The pb_data outputs take as
# long as pb_clk, and bits [35:28] are driven low through their enable only.
def test_clean_case_passes():
    result = check(CASES / "clean.sdf")
    assert result.returncode == 0, result.stdout
    assert "pad_paths: PASS, 39 inbound and 39 outbound pins within their bounds, " \
           "worst t_in 0.050 ns, worst t_out 0.250 ns" in result.stdout
    assert "t_fwd routed 0.250 ns from pb_clk$tr_io$IOL; t_out bound 0.250 ns" in result.stdout
    assert "pb_data[35]             -      -    -  I, constant" in result.stdout


def test_clean_case_passes_datasheet_budget():
    result = check(CASES / "clean.sdf", budget=ROOT / "doc" / "interface.rst")
    assert result.returncode == 0, result.stdout


# One picosecond more than the pb_clk path is beyond the bound
def test_output_longer_than_forwarded_clock_fails(tmp_path):
    line = "(INTERCONNECT u_bus.pin\\[5\\].pad\\$IOL/IOLDO u_bus.pin\\[5\\].pad/IOLDO (100:100:100) (100:100:100))"
    case = edited_sdf(tmp_path, line, line.replace("(100:100:100) (100:100:100)", "(101:101:101) (101:101:101)"))
    result = check(case)
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_data[5]: t_out 0.251 ns from u_bus.pin[5].pad$IOL at IOLDO, bound 0.250 ns" in result.stdout
    assert "pad_paths: FAIL, 1 failure" in result.stdout


# A capture path through a fabric LUT takes 1.1 + 0.4 + 0.6 ns
def test_path_through_fabric_fails():
    result = check(CASES / "fabric.sdf")
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_write: t_in 2.100 ns to pb_write$tr_io$IOL, bound 1.560 ns" in result.stdout
    assert "pad_paths: FAIL, 1 failure" in result.stdout


def test_output_register_in_fabric_fails():
    result = check(CASES / "fabric_output.sdf")
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_data[3]: output register fabric_ff is not in the pin's I/O logic" in result.stdout
    assert "FAIL pin pb_data[3]: t_out" in result.stdout


# Two pins whose I/O logic cells swap sites each have their registers in the
# other pin's I/O logic
def test_register_in_another_pins_logic_fails(tmp_path):
    def swap(top):
        cells = top["cells"]
        first, second = cells["pb_write$tr_io$IOL"], cells["pb_read$tr_io$IOL"]
        first["attributes"], second["attributes"] = second["attributes"], first["attributes"]
    result = check(CASES / "clean.sdf", routed=edited_routed(tmp_path, swap))
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_write: capture register pb_write$tr_io$IOL is not in the pin's I/O logic" in result.stdout
    assert "FAIL pin pb_read: capture register pb_read$tr_io$IOL is not in the pin's I/O logic" in result.stdout
    assert "pad_paths: FAIL, 2 failures" in result.stdout


def test_missing_enable_fails(tmp_path):
    line = "(INTERCONNECT u_bus.pin\\[7\\].pad\\$IOL/IOLTO u_bus.pin\\[7\\].pad/IOLTO (50:50:50) (50:50:50))\n"
    result = check(edited_sdf(tmp_path, line, ""))
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_data[7]: no enable register drives the pad" in result.stdout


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
    assert "unparsed.sdf:176: unparsed construct inside ABSOLUTE: (PATHPULSE" in result.stdout


# A register on the wrong clock is refused even when its delay is within bound
def test_capture_on_forwarded_clock_fails(tmp_path):
    line = "(INTERCONNECT \\$gbuf\\$bus_clk/CLKO pb_write\\$tr_io\\$IOL/CLK (0:0:0) (0:0:0))"
    result = check(edited_sdf(tmp_path, line, line.replace("bus_clk", "bus_forward_clk")))
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_write: capture register pb_write$tr_io$IOL runs on bus_forward_clk, not bus_clk" \
        in result.stdout


def test_forwarded_clock_on_bus_clk_fails(tmp_path):
    line = "(INTERCONNECT \\$gbuf\\$bus_forward_clk/CLKO pb_clk\\$tr_io\\$IOL/CLK (0:0:0) (0:0:0))"
    result = check(edited_sdf(tmp_path, line, line.replace("bus_forward_clk", "bus_clk")))
    assert result.returncode == 1, result.stdout
    assert "FAIL pin pb_clk: output register pb_clk$tr_io$IOL runs on bus_clk, not bus_forward_clk" \
        in result.stdout


def test_budget_without_t_in_fails(tmp_path):
    budget = tmp_path / "budget.rst"
    budget.write_text("\n".join(line for line in BUDGET.read_text().splitlines() if "(t_in)" not in line) + "\n")
    result = check(CASES / "clean.sdf", budget=budget)
    assert result.returncode == 2, result.stdout
    assert "budget figure t_in missing" in result.stdout


def test_routed_json_without_top_fails(tmp_path):
    def untop(top):
        top["attributes"]["top"] = "0"
    result = check(CASES / "clean.sdf", routed=edited_routed(tmp_path, untop))
    assert result.returncode == 2, result.stdout
    assert "expected one top module, found 0" in result.stdout
