#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the torus port testbenches
# ============================================================================
#
# Usage: tests/link/run.sh [short|full]. Returns nonzero on any failure.

set -u

mode=${1:-short}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/link/run
mkdir -p "$build"
cd "$root"

models="sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v sim/ecp5/DELAYF.v sim/ecp5/ODDRX2F.v sim/ecp5/IDDRX2F.v"
rtl="rtl/link/link_pkg.sv rtl/link/link_sync.sv rtl/link/link_reset_sync.sv rtl/link/link_reset_bridge.sv
     rtl/link/link_gray_sync.sv rtl/link/link_bundle_sync.sv rtl/link/link_dual_ram.sv rtl/link/prbs_generator.sv rtl/link/prbs_checker.sv rtl/link/link_tx_phy.sv
     rtl/link/link_rx_lane.sv rtl/link/link_rx_phy.sv rtl/link/link_rx_link.sv rtl/link/link_tx_link.sv
     rtl/link/link_core_side.sv rtl/link/link_clock_monitor.sv rtl/link/credit_pkg.sv rtl/link/credit_sender.sv
     rtl/link/credit_receiver.sv rtl/link/credit_pipe.sv rtl/link/port_streams.sv rtl/link/torus_port.sv"
vflags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY"

failures=0
report() {
    printf '%-44s %s\n' "$1" "$2"
    [ "$2" = pass ] || failures=$((failures + 1))
}

# ============================================================================
# Primitive models, Verilator and Icarus, and one planted model fault
# ============================================================================

verilator $vflags --top-module tb_primitives -Mdir "$build/prim_vl" tests/link/tb_primitives.sv $models \
    > "$build/prim_vl.log" 2>&1 && "$build/prim_vl/Vtb_primitives" >> "$build/prim_vl.log" 2>&1
grep -q "^PASS tb_primitives" "$build/prim_vl.log" && report "primitives, Verilator" pass || report "primitives, Verilator" FAIL

iverilog -g2012 -o "$build/prim_iv.out" tests/link/tb_primitives.sv $models > "$build/prim_iv.log" 2>&1 \
    && vvp -n "$build/prim_iv.out" >> "$build/prim_iv.log" 2>&1
grep -q "^PASS tb_primitives" "$build/prim_iv.log" && report "primitives, Icarus" pass || report "primitives, Icarus" FAIL

mkdir -p "$build/mutant"
sed 's/word <= {D3, D2, D1, D0}/word <= {D0, D1, D2, D3}/' sim/ecp5/ODDRX2F.v > "$build/mutant/ODDRX2F.v"
if cmp -s sim/ecp5/ODDRX2F.v "$build/mutant/ODDRX2F.v"; then
    report "primitives, reversed bit order caught" FAIL
else
    iverilog -g2012 -o "$build/prim_mut.out" tests/link/tb_primitives.sv sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v \
        sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v "$build/mutant/ODDRX2F.v" > "$build/prim_mut.log" 2>&1 \
        && vvp -n "$build/prim_mut.out" >> "$build/prim_mut.log" 2>&1
    grep -q "^FAIL tb_primitives" "$build/prim_mut.log" && report "primitives, reversed bit order caught" pass \
        || report "primitives, reversed bit order caught" FAIL
fi

# ============================================================================
# CRC functions against a bit-serial reference, and one planted fault
# ============================================================================

python3 tests/link/crc_vectors.py "$build/crc.hex"
verilator $vflags --top-module tb_crc -Mdir "$build/crc_vl" rtl/link/link_pkg.sv tests/link/tb_crc.sv \
    > "$build/crc.log" 2>&1 && "$build/crc_vl/Vtb_crc" "+vectors=$build/crc.hex" >> "$build/crc.log" 2>&1
grep -q "^PASS tb_crc" "$build/crc.log" && report "CRC-32 against the reference" pass || report "CRC-32 against the reference" FAIL

sed 's/32.h04C11DB7/32'"'"'h04C11DB6/' rtl/link/link_pkg.sv > "$build/mutant/link_pkg.sv"
verilator $vflags --top-module tb_crc -Mdir "$build/crc_mut_vl" "$build/mutant/link_pkg.sv" tests/link/tb_crc.sv \
    > "$build/crc_mut.log" 2>&1 && "$build/crc_mut_vl/Vtb_crc" "+vectors=$build/crc.hex" >> "$build/crc_mut.log" 2>&1
grep -q "^FAIL tb_crc" "$build/crc_mut.log" && report "CRC-32, wrong polynomial caught" pass || report "CRC-32, wrong polynomial caught" FAIL

# Two half-word steps equal the whole-word step for every CRC and word, and
# the proof fails with the halves swapped
for swapped in 0 1; do
    yosys -p "read_slang rtl/link/link_pkg.sv tests/link/crc_halves.sv --top crc_halves -G SWAPPED=$swapped;
              hierarchy -top crc_halves; proc; flatten; sat -prove same 1 -verify" > "$build/crc_halves_$swapped.log" 2>&1
    echo $? > "$build/crc_halves_$swapped.status"
done
grep -q "SUCCESS" "$build/crc_halves_0.log" && [ "$(cat "$build/crc_halves_0.status")" = 0 ] \
    && report "CRC half steps equal the word step" pass || report "CRC half steps equal the word step" FAIL
grep -q "proof did fail" "$build/crc_halves_1.log" && [ "$(cat "$build/crc_halves_1.status")" != 0 ] \
    && report "CRC half steps, swapped halves caught" pass || report "CRC half steps, swapped halves caught" FAIL

# Receive frame checks at three cycles a word, and with the low half step a
# cycle late, where the receive link's assertion must stop the run
verilator $vflags --top-module tb_rx_crc -Mdir "$build/rx_crc_vl" rtl/link/link_pkg.sv rtl/link/link_rx_link.sv \
    tests/link/tb_rx_crc.sv > "$build/rx_crc_build.log" 2>&1
for option in tight spread; do
    timeout 300 "$build/rx_crc_vl/Vtb_rx_crc" "+$option" > "$build/rx_crc_$option.log" 2>&1
    grep -q "^PASS tb_rx_crc" "$build/rx_crc_$option.log" && report "receive CRC checks, $option" pass \
        || report "receive CRC checks, $option" FAIL
done

sed -e 's/logic        crc_step, crc_step_late;/logic        crc_step, crc_step_late, crc_step_wait;/' \
    -e 's/crc_step_late <= crc_step;/crc_step_wait <= crc_step; crc_step_late <= crc_step_wait;/' \
    rtl/link/link_rx_link.sv > "$build/mutant/link_rx_link.sv"
if [ "$(diff rtl/link/link_rx_link.sv "$build/mutant/link_rx_link.sv" | grep -c '^>')" != 2 ]; then
    report "receive CRC assertion, late step caught" FAIL
else
    verilator $vflags --top-module tb_rx_crc -Mdir "$build/rx_crc_mut_vl" rtl/link/link_pkg.sv \
        "$build/mutant/link_rx_link.sv" tests/link/tb_rx_crc.sv > "$build/rx_crc_mut_build.log" 2>&1
    timeout 300 "$build/rx_crc_mut_vl/Vtb_rx_crc" > "$build/rx_crc_mut.log" 2>&1
    grep -q "CRC word compared before the last half step" "$build/rx_crc_mut.log" \
        && ! grep -q "^PASS tb_rx_crc" "$build/rx_crc_mut.log" \
        && report "receive CRC assertion, late step caught" pass || report "receive CRC assertion, late step caught" FAIL
fi

# ============================================================================
# Credit stream ends, and the planted faults that their checks must catch
# ============================================================================

credit="rtl/link/credit_pkg.sv rtl/link/credit_sender.sv rtl/link/credit_receiver.sv rtl/link/credit_pipe.sv
        rtl/link/credit_ledger.sv"

# The ends of both streams: transmit (ready held through a frame, 48 words)
# and receive (input skid, 80 words)
for receive in 0 1; do
    stream=transmit
    [ $receive = 1 ] && stream=receive
    if ! verilator $vflags --top-module tb_credit -GRECEIVE=$receive -Mdir "$build/credit_vl$receive" $credit \
            tests/link/tb_credit.sv > "$build/credit_build$receive.log" 2>&1; then
        report "tb_credit build, $stream" FAIL
        continue
    fi
    for seed in 1 2 3; do
        timeout 300 "$build/credit_vl$receive/Vtb_credit" "+verilator+seed+$seed" > "$build/credit_${stream}_$seed.log" 2>&1
        grep -q "^PASS tb_credit" "$build/credit_${stream}_$seed.log" && report "tb_credit $stream seed $seed" pass \
            || report "tb_credit $stream seed $seed" FAIL
    done

    # Each case file plants one fault, with the message that must stop the run
    for fault in dropped_credit:"!= depth" extra_credit:"!= depth" skipped_word:"FAIL split" older_serial:"FAIL duplicate"; do
        name=${fault%%:*}
        message=${fault#*:}
        log=$build/credit_${stream}_$name.log
        timeout 300 "$build/credit_vl$receive/Vtb_credit" "+faults=tests/cases/credit/$name.txt" > "$log" 2>&1
        if grep -q "planting" "$log" && grep -q -- "$message" "$log" && ! grep -q "^PASS tb_credit" "$log"; then
            report "tb_credit $stream catches $name" pass
        else
            report "tb_credit $stream catches $name" FAIL
        fi
    done
done

# ============================================================================
# Port testbench
# ============================================================================

if ! verilator $vflags --top-module tb_link -Mdir "$build/link_vl" $rtl $models tests/link/tb_link.sv \
        > "$build/link_build.log" 2>&1; then
    report "tb_link build" FAIL
    echo "$failures failure(s)"
    exit 1
fi

plus=""
[ "$mode" = full ] && plus="+full"
timeout 1200 "$build/link_vl/Vtb_link" $plus > "$build/link_$mode.log" 2>&1
grep -q "^PASS tb_link" "$build/link_$mode.log" && report "tb_link $mode" pass || report "tb_link $mode" FAIL

# Protocol scenario files, and one bad scenario that must fail
if verilator $vflags --top-module tb_scenarios -Mdir "$build/scen_vl" $rtl $models tests/link/tb_link.sv \
        tests/link/tb_scenarios.sv > "$build/scen_build.log" 2>&1; then
    for file in tests/cases/protocol/*.txt tests/cases/scenario_bad/*.txt; do
        name=$(basename "$file" .txt)
        timeout 600 "$build/scen_vl/Vtb_scenarios" "+scenario=$file" > "$build/scen_$name.log" 2>&1
        case $file in
            */scenario_bad/*) grep -q "^FAIL tb_scenarios" "$build/scen_$name.log" && report "scenario $name fails" pass \
                                  || report "scenario $name fails" FAIL ;;
            *) grep -q "^PASS tb_scenarios" "$build/scen_$name.log" && report "scenario $name" pass \
                   || report "scenario $name" FAIL ;;
        esac
    done
else
    report "tb_scenarios build" FAIL
fi

# Epoch frames while the count changes, the go-back race with 16- and
# 32-point frames, and the failed-check count cleared by a transmit reset
timing_cases="epoch goback_16 goback_32 failcount"
run_timing() {
    local points=32
    [ "${1#goback_}" != "$1" ] && points=${1#goback_}
    timeout 600 "$build/timing_vl/Vtb_frame_timing" "+test=${1%_*}" "+points=$points" > "$build/timing_$1.log" 2>&1
}
if verilator $vflags --top-module tb_frame_timing -Mdir "$build/timing_vl" $rtl $models tests/link/tb_link.sv \
        tests/link/tb_frame_timing.sv > "$build/timing_build.log" 2>&1; then
    run_timing epoch & run_timing goback_16 & wait
    run_timing goback_32 & run_timing failcount & wait
    for case in $timing_cases; do
        grep -q "^PASS tb_frame_timing" "$build/timing_$case.log" && report "frame timing $case" pass \
            || report "frame timing $case" FAIL
    done
else
    report "tb_frame_timing build" FAIL
fi

# abort_frame_lost must fail on a port that never repeats its abort frame
sed 's/if (repeat_words == 6.d63 \&\& !node_ready) begin/if (1'"'"'b0) begin/' rtl/link/link_tx_link.sv \
    > "$build/mutant/link_tx_link.sv"
if cmp -s rtl/link/link_tx_link.sv "$build/mutant/link_tx_link.sv"; then
    report "scenario abort_frame_lost fails without repeats" FAIL
elif verilator $vflags --top-module tb_scenarios -Mdir "$build/scen_mut_vl" ${rtl/rtl\/link\/link_tx_link.sv/$build/mutant/link_tx_link.sv} \
        $models tests/link/tb_link.sv tests/link/tb_scenarios.sv > "$build/scen_mut_build.log" 2>&1; then
    timeout 600 "$build/scen_mut_vl/Vtb_scenarios" "+scenario=tests/cases/protocol/abort_frame_lost.txt" \
        > "$build/scen_abort_frame_lost_mutant.log" 2>&1
    grep -q "^FAIL tb_scenarios" "$build/scen_abort_frame_lost_mutant.log" \
        && report "scenario abort_frame_lost fails without repeats" pass \
        || report "scenario abort_frame_lost fails without repeats" FAIL
else
    report "scenario abort_frame_lost fails without repeats" FAIL
fi

# Every check must fail on its bad input, three runs at a time
checks="order duplicate quiet replay timeout torn fresh lost race train epoch prbs abort stale below above stop noise reset ctrl
        state2 restart count"
run_bad() {
    timeout 600 "$build/link_vl/Vtb_link" "+bad=$1" > "$build/bad_$1.log" 2>&1
}
set -- $checks
while [ $# -gt 0 ]; do
    run_bad "$1" &
    if [ $# -gt 1 ]; then run_bad "$2" & fi
    if [ $# -gt 2 ]; then run_bad "$3" & fi
    wait
    shift; [ $# -gt 0 ] && shift; [ $# -gt 0 ] && shift
done
for check in $checks; do
    if grep -q "FAIL $check:" "$build/bad_$check.log" && grep -q "^FAIL tb_link" "$build/bad_$check.log"; then
        report "check '$check' fails on its bad input" pass
    else
        report "check '$check' fails on its bad input" FAIL
    fi
done

# The port's assertion must stop a run whose streams ignore the flush
timeout 600 "$build/link_vl/Vtb_link" "+bad=stream" > "$build/bad_stream.log" 2>&1
if grep -q "stream word moved in reset" "$build/bad_stream.log" && ! grep -q "^PASS tb_link" "$build/bad_stream.log"; then
    report "port reset assertion fails on its bad input" pass
else
    report "port reset assertion fails on its bad input" FAIL
fi

echo "$failures failure(s)"
[ "$failures" -eq 0 ]
