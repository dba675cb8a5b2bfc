# ============================================================================
# test_carry_map.py  Project carry map proved against its RTL
# ============================================================================

import pathlib
import re
import sys

from flow_tools import logic_cells, run

ROOT  = pathlib.Path(__file__).resolve().parents[2]
MAP   = ROOT / "flow" / "carry_map.v"
DROP  = ROOT / "flow" / "drop_carry_outs.py"
CASE  = ROOT / "tests" / "cases" / "carry" / "alus.v"
FLAGS = "-nowidelut -cmp2softlogic -top alus"


# The map_gates step as the Makefile's synth rule runs it
def synthesize(carry_map, work, name):
    raw, netlist = work / f"{name}.json", work / f"{name}-dropped.json"
    run("yosys", "-q", "-p", f"read_verilog {CASE}; synth_ecp5 {FLAGS} -run :map_gates; "
        f"techmap -map +/techmap.v -map {carry_map}; opt -fast; "
        f"synth_ecp5 {FLAGS} -run map_ffs: ; write_json {raw}")
    result = run(sys.executable, DROP, raw, "--top", "alus", "--output", netlist)
    return netlist, result.stdout


# Every output equal to the RTL's for all inputs, with each unconnected
# carry in free
def proof(netlist, work):
    verilog = work / (netlist.stem + ".v")
    run("yosys", "-q", "-p", f"read_json {netlist}; write_verilog -noattr {verilog}")
    return run("yosys", "-p", f"read_verilog {CASE}; proc; rename alus gold; "
               f"read_verilog {verilog}; rename alus gate; "
               "read_verilog -lib -specify +/ecp5/cells_sim.v; techmap -autoproc -map +/ecp5/cells_sim.v gate; "
               "flatten; opt_clean; setundef -anyseq gate; miter -equiv -flatten -make_assert gold gate miter; "
               "sat -verify -prove-asserts miter", check=False)


def test_map_proved_and_smaller(tmp_path):
    netlist, report = synthesize(MAP, tmp_path, "map")
    assert "8 chain starts without a carry in" in report
    result = proof(netlist, tmp_path)
    assert "SAT proof finished - no model found: SUCCESS!" in result.stdout, result.stdout[-2000:]

    yosys_raw = tmp_path / "yosys.json"
    run("yosys", "-q", "-p", f"read_verilog {CASE}; synth_ecp5 {FLAGS}; write_json {yosys_raw}")
    yosys_netlist = tmp_path / "yosys-dropped.json"
    run(sys.executable, DROP, yosys_raw, "--top", "alus", "--output", yosys_netlist)
    assert logic_cells(netlist, tmp_path) < logic_cells(yosys_netlist, tmp_path)


def test_bad_first_half_fails(tmp_path):
    # A first half that propagates the carry from below for A0 = 1
    bad = tmp_path / "bad_map.v"
    bad.write_text(MAP.read_text().replace("16'h000A : 16'h96AA", "16'h800A : 16'h96AA"))
    netlist, report = synthesize(bad, tmp_path, "bad")
    assert "0 chain starts without a carry in" in report
    text = netlist.read_text()
    cut = tmp_path / "bad-cut.json"
    cut.write_text(re.sub(r'"CIN": \["0"\]', '"CIN": ["x"]', text))
    result = proof(cut, tmp_path)
    assert "SAT proof finished - model found: FAIL!" in result.stdout
