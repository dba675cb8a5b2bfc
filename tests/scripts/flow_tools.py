# ============================================================================
# flow_tools.py  Tool runs shared by the flow script tests
# ============================================================================

import re
import subprocess


def run(*arguments, check=True):
    result = subprocess.run([str(argument) for argument in arguments], text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    if check and result.returncode:
        raise AssertionError(f"{' '.join(map(str, arguments))} failed:\n{result.stdout}")
    return result


# TRELLIS_COMB cells of a netlist packed by nextpnr
def logic_cells(netlist, work):
    log = work / (netlist.stem + ".log")
    run("nextpnr-ecp5", "--85k", "--package", "CABGA381", "--json", netlist, "--pack-only", "--log", log)
    match = re.search(r"TRELLIS_COMB:\s+(\d+)/", log.read_text())
    assert match, f"{log} gives no TRELLIS_COMB count"
    return int(match.group(1))
