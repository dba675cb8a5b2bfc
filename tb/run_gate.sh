#!/usr/bin/env bash
# ============================================================================
# run_gate.sh  Full-size testbench on the synthesized netlist
# ============================================================================
#
# Usage: tb/run_gate.sh [--timestep] NETLIST
#   NETLIST is the write_verilog output of synth_ecp5 for gorget_top with
#   N = 64 and T = 4. The smoke form stops after the table and charge load,
#   and --timestep runs one whole timestep and unloads the potential.

set -u
cd "$(dirname "$0")/.."
BUILD=$PWD/build/tb/gate
export TMPDIR=/tmp

TIMESTEP=0
if [ "${1:-}" = --timestep ]; then
    TIMESTEP=1
    shift
fi
NETLIST=${1:-}
[ -n "$NETLIST" ] && [ -f "$NETLIST" ] || { echo "run_gate: FAIL netlist '${NETLIST}' not found"; exit 1; }
for tool in verilator python3 yosys-config; do
    command -v $tool > /dev/null || { echo "run_gate: FAIL $tool not found"; exit 1; }
done

CELLS=$(yosys-config --datdir)/lattice
[ -f "$CELLS/cells_sim_ecp5.v" ] || CELLS=$(yosys-config --datdir)/ecp5
CELL_LIB=$CELLS/cells_sim_ecp5.v
[ -f "$CELL_LIB" ] || CELL_LIB=$CELLS/cells_sim.v
[ -f "$CELL_LIB" ] || { echo "run_gate: FAIL no ECP5 cell library under $(yosys-config --datdir)"; exit 1; }
mkdir -p "$BUILD"

# ============================================================================
# Block models against their reference, and once with a planted error
# ============================================================================

rm -f "$BUILD/block/tb_block_models"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$BUILD/block" \
        --top-module tb_block_models tb/gate/ecp5_block_models.v tb/gate/tb_block_models.sv \
        -o tb_block_models > "$BUILD/block.log" 2>&1; then
    echo "run_gate: FAIL build of the block model test"
    exit 1
fi
"$BUILD/block/tb_block_models" > "$BUILD/block_run.log" 2>&1
grep -q "^\[block\] PASS" "$BUILD/block_run.log" || { echo "run_gate: FAIL block models"; exit 1; }
"$BUILD/block/tb_block_models" +planted > "$BUILD/block_planted.log" 2>&1
grep -q "^\[block\] FAIL" "$BUILD/block_planted.log" || { echo "run_gate: FAIL planted block error not caught"; exit 1; }
echo "run_gate: block models pass, planted error caught"

# ============================================================================
# Every cell of the netlist must have a model
# ============================================================================

# The cell library declares DP16KD and MULT18X18D as black boxes, and its
# TRELLIS_IO tests T against 1'bz, so the project's models replace those
# three definitions. TRELLIS_IO is in tb/gate/trellis_io_model.v, which only
# this run reads, since the unit netlist runs keep the library's. Tristate
# drivers that the design does not instantiate stay as yosys $_TBUF_ cells
# until nextpnr makes them I/O buffers, so their model is taken from
# yosys's own cell library.
python3 - "$NETLIST" "$CELL_LIB" "$(yosys-config --datdir)/simcells.v" "$BUILD/cell_lib.v" \
        sim/ecp5/*.v sim/ecp5/*.sv tb/gate/ecp5_block_models.v tb/gate/trellis_io_model.v <<'EOF'
import re, sys
netlist, library, generic, out, *models = sys.argv[1:]
folder = library.rsplit("/", 1)[0]
text = open(library).read()
# Inline the library's includes, so that its cells are all seen here
for _ in range(3):
    text = re.sub(r'^\s*`include\s+"([^"]+)"', lambda m: open(folder + "/" + m.group(1)).read(), text, flags=re.M)
replaced = ("DP16KD", "MULT18X18D")
for name in replaced:
    text = re.sub(r"\(\*\s*blackbox\s*\*\)\s*module\s+%s\b.*?endmodule" % name, "", text, flags=re.S)
text, pins = re.subn(r"^module TRELLIS_IO\(.*?endmodule", "", text, flags=re.M | re.S)
if pins != 1:
    print("run_gate: FAIL expected one TRELLIS_IO model in " + library + ", found %d" % pins)
    sys.exit(1)
tbuf = re.search(r"^module \\\$_TBUF_ .*?endmodule", open(generic).read(), flags=re.M | re.S)
if not tbuf:
    print("run_gate: FAIL no $_TBUF_ model in " + generic)
    sys.exit(1)
text += "\n" + tbuf.group(0) + "\n"
open(out, "w").write(text)
defined = set(re.findall(r"^\s*module\s+\\?([\w$]+)", text, flags=re.M))
for path in models:
    defined |= set(re.findall(r"^\s*module\s+([\w$]+)", open(path).read(), flags=re.M))
used = set()
body = open(netlist).read()
modules = set(re.findall(r"^\s*module\s+\\?([\w$]+)", body, flags=re.M))
for match in re.finditer(r"^\s*\\?([A-Za-z_$][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?[\w$.\[\]]+\s*\(", body, flags=re.M | re.S):
    used.add(match.group(1))
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "function", "task"}
missing = sorted(c for c in used - defined - modules - keywords)
if missing:
    print("run_gate: FAIL no simulation model for: " + ", ".join(missing))
    sys.exit(1)
print("run_gate: every cell type has a model")
EOF
[ $? -eq 0 ] || exit 1

# ============================================================================
# Build and run
# ============================================================================

echo "==== build"
rm -f "$BUILD/obj_dir/tb_full"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --unroll-count 1 \
        --timescale 1ns/1ps -MAKEFLAGS OPT_FAST=-O1 --Mdir "$BUILD/obj_dir" --top-module tb_full \
        -DGATE -GN=64 -GT=4 -GNODE=5 -I"$CELLS" \
        tb/common/tb_pkg.sv tb/common/vector_file.sv tb/bfm/lane_wire.sv tb/common/torus_cable.sv \
        tb/common/ref_clock.sv tb/bfm/link_endpoint.sv tb/bfm/particle_bus_bfm.sv tb/bfm/qspi_master_bfm.sv \
        tb/net/frame_network.sv "$BUILD/cell_lib.v" tb/gate/ecp5_block_models.v tb/gate/trellis_io_model.v \
        sim/ecp5/*.v sim/ecp5/*.sv "$NETLIST" tb/full/tb_full.sv -o tb_full \
        > "$BUILD/build.log" 2>&1; then
    grep -E "%Error|error:" "$BUILD/build.log" | head -20
    echo "run_gate: FAIL build"
    exit 1
fi

VECTORS=$BUILD/vectors
rm -rf "$VECTORS"
if ! PYTHONPATH=model python3 -m gorget.vectors --machine full --seed 5 --set random --timesteps 1 \
        --out "$VECTORS" > "$BUILD/vectors.log" 2>&1; then
    cat "$BUILD/vectors.log"
    echo "run_gate: FAIL vector generation"
    exit 1
fi

# The netlist has no table port to force, so a timestep needs all 16,640
# table words sent over QSPI at 5 MHz. That is 27 ms of simulated time, about
# an hour and a half at gate level, so the testbench limit is raised to 40 ms.
echo "==== run"
if [ $TIMESTEP -eq 1 ]; then
    timeout 14400 "$BUILD/obj_dir/tb_full" +vectors="$VECTORS" +limit_us=40000 > "$BUILD/run.log" 2>&1
else
    timeout 3600 "$BUILD/obj_dir/tb_full" +vectors="$VECTORS" +smoke > "$BUILD/run.log" 2>&1
fi
RC=$?
if [ $RC -eq 0 ] && grep -q "^\[full\] PASS" "$BUILD/run.log" && ! grep -q "ERROR" "$BUILD/run.log"; then
    echo "run_gate: PASS"
    exit 0
fi
grep -E "ERROR|FAIL" "$BUILD/run.log" | head -20
echo "run_gate: FAIL (exit code $RC)"
exit 1
