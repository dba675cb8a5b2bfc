#!/bin/sh
# ============================================================================
# run.sh  Node core unit testbenches
# ============================================================================
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/core}
JOBS=${JOBS:-2}
mkdir -p "$BUILD"

RTL="$ROOT/rtl/core/core_pkg.sv $(ls "$ROOT"/rtl/core/*.sv | grep -v '_pkg.sv$')"
STANDIN="$ROOT/tests/core/standin_xy_engine.sv $ROOT/tests/core/standin_z_engine.sv"
VFLAGS="--binary --timing -j $JOBS --unroll-count 4 --unroll-stmts 64 -Wno-fatal -Wno-lint -Wno-style"

failed=0

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

build_machine() {
    name=$1; n=$2; t=$3
    verilator $VFLAGS --top-module tb_machine -GN=$n -GT=$t $RTL $STANDIN \
        "$ROOT/tests/core/tb_link.sv" "$ROOT/tests/core/tb_machine.sv" \
        --Mdir "$BUILD/obj_$name" -o tb > "$BUILD/build_$name.log" 2>&1 \
        || { echo "FAIL build $name (see $BUILD/build_$name.log)"; failed=1; return 1; }
}

# An RTL assertion stops a Verilator run, while Icarus prints it and goes on
late_errors() { awk -f "$ROOT/tests/late_errors.awk" "$1"; }

run() {
    name=$1; shift
    log="$BUILD/run_$name.log"
    if "$@" > "$log" 2>&1 && grep -q '^PASS' "$log" && [ "$(late_errors "$log")" -eq 0 ]; then
        echo "PASS $name"
    else
        echo "FAIL $name (see $log)"
        failed=1
    fi
}

# A run given a bad input must fail
run_bad() {
    name=$1; shift
    log="$BUILD/run_$name.log"
    if "$@" > "$log" 2>&1; then
        echo "FAIL $name passed on a bad input (see $log)"
        failed=1
    elif grep -q '^PASS' "$log"; then
        echo "FAIL $name printed PASS on a bad input (see $log)"
        failed=1
    else
        echo "PASS $name fails as it should"
    fi
}

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

if python3 "$ROOT/tests/core/gen_align.py" "$BUILD/align.txt" > "$BUILD/gen_align.log" 2>&1 \
    && verilator $VFLAGS --top-module tb_align "$ROOT/rtl/core/core_pkg.sv" \
        "$ROOT/tests/core/tb_align.sv" --Mdir "$BUILD/obj_align" -o tb > "$BUILD/build_align.log" 2>&1
then
    run     align          "$BUILD/obj_align/tb" +vectors="$BUILD/align.txt"
    run_bad align_corrupt  "$BUILD/obj_align/tb" +vectors="$BUILD/align.txt" +corrupt
else
    echo "FAIL build align"; failed=1
fi

if verilator $VFLAGS --top-module tb_store $RTL "$ROOT/tests/core/tb_store.sv" \
        --Mdir "$BUILD/obj_store" -o tb > "$BUILD/build_store.log" 2>&1
then
    run     store_link_rate "$BUILD/obj_store/tb" +seed=1 +push=42
    run     store_bursts    "$BUILD/obj_store/tb" +seed=2 +push=90
    run     store_saturated "$BUILD/obj_store/tb" +seed=3 +push=100
    run_bad store_corrupt   "$BUILD/obj_store/tb" +seed=1 +corrupt
else
    echo "FAIL build store"; failed=1
fi

# Sustained rate of every store requester at full size
if verilator $VFLAGS --top-module tb_rates $RTL "$ROOT/tests/core/tb_rates.sv" \
        --Mdir "$BUILD/obj_rates" -o tb > "$BUILD/build_rates.log" 2>&1
then
    run     store_rates         "$BUILD/obj_rates/tb"
    run_bad store_rates_corrupt "$BUILD/obj_rates/tb" +corrupt
else
    echo "FAIL build rates (see $BUILD/build_rates.log)"; failed=1
fi

# Design review C1: a port writer must not wait behind the local writer
if verilator $VFLAGS --top-module tb_lockout $RTL "$ROOT/tests/core/tb_lockout.sv" \
        --Mdir "$BUILD/obj_lockout" -o tb > "$BUILD/build_lockout.log" 2>&1
then
    run     store_lockout  "$BUILD/obj_lockout/tb" +case="$ROOT/tests/cases/store/lockout.txt"
    run_bad store_overload "$BUILD/obj_lockout/tb" +case="$ROOT/tests/cases/store/overload.txt"
else
    echo "FAIL build lockout (see $BUILD/build_lockout.log)"; failed=1
fi

# Sequencer around a port that goes down and comes back, in READY with the
# epoch aborted and after a timestep that ended with done. A sequencer input
# left unconnected here must stop the build, not read as 0.
if verilator $VFLAGS -Wwarn-PINMISSING -Werror-PINMISSING --top-module tb_settle "$ROOT/rtl/core/core_pkg.sv" \
        "$ROOT/rtl/core/core_sequencer.sv" "$ROOT/tests/core/tb_settle.sv" \
        --Mdir "$BUILD/obj_settle" -o tb > "$BUILD/build_settle.log" 2>&1
then
    run settle_aborted "$BUILD/obj_settle/tb" +case=aborted
    run settle_done    "$BUILD/obj_settle/tb" +case=done
else
    echo "FAIL build settle (see $BUILD/build_settle.log)"; failed=1
fi

# Register slice at the design width and a narrow one
for width in 38 4; do
    if verilator $VFLAGS --top-module tb_skid -GWIDTH=$width "$ROOT/rtl/core/stream_skid.sv" \
            "$ROOT/tests/core/tb_skid.sv" --Mdir "$BUILD/obj_skid$width" -o tb > "$BUILD/build_skid$width.log" 2>&1
    then
        run skid${width}_seed1 "$BUILD/obj_skid$width/tb" +seed=1
        run skid${width}_seed2 "$BUILD/obj_skid$width/tb" +seed=2
        if [ $width = 38 ]; then
            run_bad skid_corrupt "$BUILD/obj_skid$width/tb" +seed=1 +corrupt
        fi
    else
        echo "FAIL build skid$width (see $BUILD/build_skid$width.log)"; failed=1
    fi
done

# Registered unit outputs, checked on a synthesized netlist
CHECK_OUTPUTS="$ROOT/runs/ooc-stores/check_outputs.py"
for unit in registered_output comb_output; do
    yosys -q -p "read_slang $ROOT/tests/cases/store/unit_outputs.sv --top $unit; synth_ecp5 -nowidelut -top $unit; write_json $BUILD/$unit.json" \
        > "$BUILD/build_$unit.log" 2>&1 || { echo "FAIL build $unit (see $BUILD/build_$unit.log)"; failed=1; }
done
run     outputs_registered python3 "$CHECK_OUTPUTS" "$BUILD/registered_output.json" --top registered_output
run_bad outputs_comb       python3 "$CHECK_OUTPUTS" "$BUILD/comb_output.json" --top comb_output
run_bad outputs_missing    python3 "$CHECK_OUTPUTS" "$BUILD/missing.json" --top comb_output

# Shared offer multiplexer of the stream scheduler, proved by induction from
# a reset in the first cycle, at the node size and the reduced size
prove_offer() {
    name=$1; scheduler=$2; n=$3; t=$4
    sources="$ROOT/rtl/core/core_pkg.sv $ROOT/rtl/core/rr_arbiter.sv $scheduler $ROOT/tests/core/offer_proof.sv"
    mkdir -p "$BUILD/$name"
    ( cd "$BUILD/$name" && timeout 600 yosys -p "read_slang $sources --top stream_scheduler -G N=$n -G T=$t;
          script $ROOT/tests/core/offer_proof.ys" ) > "$BUILD/$name.log" 2>&1
}

if ! command -v yosys > /dev/null; then
    echo "FAIL offer_proof yosys not found"; failed=1
else
    for size in 64:4 16:2; do
        n=${size%:*}; t=${size#*:}
        log="$BUILD/offer_proof_$n.log"
        if prove_offer offer_proof_$n "$ROOT/rtl/core/stream_scheduler.sv" $n $t \
                && grep -q 'Induction step proven: SUCCESS!' "$log" \
                && grep -q 'SAT proof finished - model found: FAIL!' "$log"; then
            depth=$(sed -n 's/^\*\* Trying induction with length \([0-9]*\) \*\*$/\1/p' "$log" | tail -n 1)
            echo "PASS offer_proof_$n induction length $depth"
        else
            echo "FAIL offer_proof_$n (see $log)"; failed=1
        fi
    done

    # The planted copy loads pick_owned from the arbiter's current turn, one
    # ahead of the turn of its grant
    mkdir -p "$BUILD/planted"
    sed 's/if (chosen_turn \(== 3.(i))\)$/if (turn \1/' "$ROOT/rtl/core/stream_scheduler.sv" \
        > "$BUILD/planted/stream_scheduler.sv"
    log="$BUILD/offer_planted.log"
    if [ "$(diff "$ROOT/rtl/core/stream_scheduler.sv" "$BUILD/planted/stream_scheduler.sv" | grep -c '^>')" != 1 ]; then
        echo "FAIL offer_planted fault not applied"; failed=1
    elif prove_offer offer_planted "$BUILD/planted/stream_scheduler.sv" 64 4; then
        echo "FAIL offer_planted proved on a bad design (see $log)"; failed=1
    elif grep -q 'model found for base case: FAIL!' "$log"; then
        step=$(sed -n '/model found for base case/,$p' "$log" | awk '$1 ~ /^[0-9]+$/ { step = $1 } END { print step }')
        echo "PASS offer_planted counterexample at step $step"
    else
        echo "FAIL offer_planted no counterexample (see $log)"; failed=1
    fi
fi

# Four-state run with the real engines: no unknown control output after reset
FFT="$ROOT/rtl/fft/fft_pkg.sv $ROOT/rtl/fft/fft_align.sv $ROOT/rtl/fft/fft_bf2.sv
     $ROOT/rtl/fft/fft_delay.sv $ROOT/rtl/fft/fft_twiddle_rom.sv $ROOT/rtl/fft/fft_mult18.sv
     $ROOT/rtl/fft/fft_twiddle.sv
     $ROOT/rtl/fft/fft_core.sv $ROOT/rtl/fft/fft_normalizer.sv
     $ROOT/rtl/fft/xy_engine.sv $ROOT/rtl/fft/z_engine.sv"
if iverilog -g2012 -o "$BUILD/reset.vvp" -s tb_reset -s epoch_unknown $FFT $RTL "$ROOT/tests/core/tb_reset.sv" \
        "$ROOT/tests/cases/xcheck/epoch_unknown.sv" > "$BUILD/build_reset.log" 2>&1
then
    run     reset_four_state  vvp -n "$BUILD/reset.vvp"
    run_bad reset_corrupt     vvp -n "$BUILD/reset.vvp" +corrupt
    run_bad reset_wrong_epoch vvp -n "$BUILD/reset.vvp" +wrong_epoch
    run_bad reset_epoch_unknown vvp -n "$BUILD/reset.vvp" +epoch_unknown
else
    echo "FAIL build reset (see $BUILD/build_reset.log)"; failed=1
fi

# An inverted skid assertion fires in every idle cycle after reset and
# changes no logic. Only the error count can fail the Icarus run, and
# Verilator must stop tb_skid on it.
PLANTED="$BUILD/planted"
mkdir -p "$PLANTED"
sed 's/assert (in_ready || out_valid)/assert (!in_ready || out_valid)/' "$ROOT/rtl/core/stream_skid.sv" \
    > "$PLANTED/stream_skid.sv"
PLANTED_RTL=$(echo $RTL | sed "s#$ROOT/rtl/core/stream_skid.sv#$PLANTED/stream_skid.sv#")
if cmp -s "$ROOT/rtl/core/stream_skid.sv" "$PLANTED/stream_skid.sv"; then
    echo "FAIL planted assertion not applied"; failed=1
elif iverilog -g2012 -o "$BUILD/reset_planted.vvp" -s tb_reset $FFT $PLANTED_RTL "$ROOT/tests/core/tb_reset.sv" \
        > "$BUILD/build_reset_planted.log" 2>&1
then
    log="$BUILD/run_reset_planted.log"
    vvp -n "$BUILD/reset_planted.vvp" > "$log" 2>&1 || true
    if grep -q '^PASS' "$log" && [ "$(late_errors "$log")" -gt 0 ]; then
        echo "PASS reset_planted_assertion caught by the error count ($(late_errors "$log") errors)"
    else
        echo "FAIL reset_planted_assertion not caught by the error count (see $log)"
        failed=1
    fi
else
    echo "FAIL build reset_planted (see $BUILD/build_reset_planted.log)"; failed=1
fi

if verilator $VFLAGS --top-module tb_skid -GWIDTH=38 "$PLANTED/stream_skid.sv" "$ROOT/tests/core/tb_skid.sv" \
        --Mdir "$BUILD/obj_skid_planted" -o tb > "$BUILD/build_skid_planted.log" 2>&1
then
    log="$BUILD/run_skid_planted.log"
    if ! "$BUILD/obj_skid_planted/tb" +seed=1 > "$log" 2>&1 && ! grep -q '^PASS' "$log" \
            && grep -q 'spare word held without a head word' "$log"; then
        echo "PASS skid_planted_assertion stops the Verilator run"
    else
        echo "FAIL skid_planted_assertion did not stop the Verilator run (see $log)"
        failed=1
    fi
else
    echo "FAIL build skid_planted (see $BUILD/build_skid_planted.log)"; failed=1
fi

# One node with the real engines against the model, every frame and the potential
NODE_FLAGS="--timescale 1ns/1ps -MAKEFLAGS OPT_FAST=-O2"

build_node() {
    name=$1; n=$2; t=$3; machine=$4; seed=$5
    rm -rf "$BUILD/vectors_$name"
    PYTHONPATH="$ROOT/model" python3 -m gorget.vectors --machine $machine --seed $seed --set random \
        --timesteps 1 --out "$BUILD/vectors_$name" > "$BUILD/vectors_$name.log" 2>&1 \
        || { echo "FAIL vectors $name (see $BUILD/vectors_$name.log)"; failed=1; return 1; }
    verilator $VFLAGS $NODE_FLAGS --top-module tb_node -GN=$n -GT=$t "$ROOT/tb/common/vector_file.sv" \
        $FFT $RTL "$ROOT/tests/core/tb_node.sv" --Mdir "$BUILD/obj_$name" -o tb > "$BUILD/build_$name.log" 2>&1 \
        || { echo "FAIL build $name (see $BUILD/build_$name.log)"; failed=1; return 1; }
}

# The bad run clears bit 18 of every influence entry, as an 18-bit table path would
if build_node node16 16 2 reduced 3; then
    for node in 0 1 2 3; do
        run node16_$node "$BUILD/obj_node16/tb" +vectors="$BUILD/vectors_node16" +node=$node
    done
    run_bad node16_narrow_table "$BUILD/obj_node16/tb" +vectors="$BUILD/vectors_node16" +node=1 +narrow_table
fi

if build_machine m16 16 2; then
    run     machine16_seed1   "$BUILD/obj_m16/tb" +seed=1
    run     machine16_seed2   "$BUILD/obj_m16/tb" +seed=2 +gap=60
    run     machine16_abort   "$BUILD/obj_m16/tb" +seed=3 +abort_at=1500
    run     machine16_stale_abort "$BUILD/obj_m16/tb" +seed=3 +abort_at=1500 +stale_abort
    run     machine16_stale_window "$BUILD/obj_m16/tb" +seed=3 +stale_window
    run     machine16_early_abort "$BUILD/obj_m16/tb" +seed=3 +early_abort
    run_bad machine16_corrupt "$BUILD/obj_m16/tb" +seed=1 +corrupt
fi

# Full size, 16 nodes of 64 x 64 x 64, about four minutes
if [ "${FULL:-0}" = 1 ] && build_machine m64 64 4; then
    run machine64_seed1 "$BUILD/obj_m64/tb" +seed=1
    run machine64_abort "$BUILD/obj_m64/tb" +seed=2 +abort_at=20000
fi

if [ "${FULL:-0}" = 1 ] && build_node node64 64 4 full 5; then
    run     node64_5            "$BUILD/obj_node64/tb" +vectors="$BUILD/vectors_node64" +node=5
    run_bad node64_narrow_table "$BUILD/obj_node64/tb" +vectors="$BUILD/vectors_node64" +node=5 +narrow_table
fi

exit $failed
