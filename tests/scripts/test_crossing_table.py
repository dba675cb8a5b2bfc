# ============================================================================
# test_crossing_table.py  Routed crossing table written from a clean case
# ============================================================================

import pathlib
import shutil
import subprocess
import sys

ROOT     = pathlib.Path(__file__).resolve().parents[2]
DELAYS   = ROOT / "scripts" / "crossing_delays.py"
TABLE    = ROOT / "scripts" / "crossing_table.py"
CASES    = ROOT / "tests" / "cases" / "crossings"


def run(*arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], text=True,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT)


def results(tmp_path):
    output = tmp_path / "routed.txt"
    delays = run(DELAYS, CASES / "clean.sdf", "--doc", CASES / "crossings.rst")
    assert delays.returncode == 0, delays.stdout
    output.write_text(delays.stdout)
    return output


def test_table_written(tmp_path):
    doc = tmp_path / "pins_and_clocks.rst"
    shutil.copy(ROOT / "doc" / "pins_and_clocks.rst", doc)
    result = run(TABLE, results(tmp_path), "--doc", doc)
    assert result.returncode == 0, result.stdout
    assert "2 crossing pairs written" in result.stdout
    text = doc.read_text()
    assert "clk_a             clk_b                     2       1.582       2.000" in text
    assert "5. Pins and Banks" in text


def test_cut_results_refused(tmp_path):
    cut = tmp_path / "cut.txt"
    cut.write_text("".join(results(tmp_path).read_text().splitlines(keepends=True)[:-1]))
    doc = tmp_path / "pins_and_clocks.rst"
    shutil.copy(ROOT / "doc" / "pins_and_clocks.rst", doc)
    result = run(TABLE, cut, "--doc", doc)
    assert result.returncode and "does not end in the PASS or FAIL line" in result.stdout
    assert doc.read_text() == (ROOT / "doc" / "pins_and_clocks.rst").read_text()


def test_unparsed_row_refused(tmp_path):
    bad = tmp_path / "bad.txt"
    bad.write_text(results(tmp_path).read_text().replace("  met", "  fine", 1))
    doc = tmp_path / "pins_and_clocks.rst"
    shutil.copy(ROOT / "doc" / "pins_and_clocks.rst", doc)
    result = run(TABLE, bad, "--doc", doc)
    assert result.returncode and "unparsed result row" in result.stdout
