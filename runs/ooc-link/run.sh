#!/usr/bin/env bash
# ============================================================================
# run.sh  Out-of-context place and route of the torus ports
# ============================================================================
#
# Usage: runs/ooc-link/run.sh [PORTS] [SEED]. Outputs go to build/link/ooc-PORTS-SEED.
# CORE_MHZ sets the core_clk target in place of the PLL's 120 MHz, and
# REGIONS=1 adds the port regions and a middle region for the core ends.

set -eu

ports=${1:-1}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/link/ooc-$ports-$seed${CORE_MHZ:+-$CORE_MHZ}
[ "${REGIONS:-0}" = 1 ] && out=$out-regions
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

# Synthesis
sources="rtl/link/link_pkg.sv rtl/link/link_sync.sv rtl/link/link_reset_sync.sv rtl/link/link_reset_bridge.sv
         rtl/link/link_gray_sync.sv rtl/link/link_bundle_sync.sv rtl/link/link_dual_ram.sv rtl/link/prbs_generator.sv rtl/link/prbs_checker.sv rtl/link/link_tx_phy.sv
         rtl/link/link_rx_lane.sv rtl/link/link_rx_phy.sv rtl/link/link_rx_link.sv rtl/link/link_tx_link.sv
         rtl/link/link_core_side.sv rtl/link/link_clock_monitor.sv rtl/link/credit_pkg.sv rtl/link/credit_sender.sv
         rtl/link/credit_receiver.sv rtl/link/credit_pipe.sv rtl/link/port_streams.sv rtl/link/torus_port.sv
         runs/ooc-link/ooc_link_top.sv"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -l "$out/yosys.log" -q -p "read_slang $cells $(echo $sources) -G PORTS=$ports --top ooc_link_top; synth_ecp5 -nowidelut -top ooc_link_top -json $out/ooc.json; tee -o $out/utilization.txt stat"

# Constraints, link pins of the ports built plus the wrapper's own
cat constraints/links.lpf runs/ooc-link/ooc.lpf > "$out/ooc.lpf"
if [ -n "${CORE_MHZ:-}" ]; then
    echo "FREQUENCY NET \"core_clk\" $CORE_MHZ MHZ;" >> "$out/ooc.lpf"
fi

# Place and route, on request with the port regions of the full chip and the
# core ends of the streams held in the middle of the device
place=""
[ "$ports" = 4 ] && [ "${REGIONS:-0}" = 1 ] && place="--pre-place runs/ooc-link/core_middle.py"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed "$seed" $place \
    --json "$out/ooc.json" --lpf "$out/ooc.lpf" \
    --textcfg "$out/ooc.config" --report "$out/report.json" \
    --post-route runs/ooc-link/clock_skew.py --log "$out/nextpnr.log"
