#!/usr/bin/env bash
# ============================================================================
# run_reduced.sh  Reduced-machine testbench and its model self-tests
# ============================================================================
#
# Usage: tb/run_reduced.sh [--seed S] [--planted] [--only NAME] [--all-resets] [--reset-rounds N]
#   --only NAME       pair, network, reduced, exponent or drain for that scenario alone
#   --planted         corrupt one expected potential word, and expect the run to fail
#   --all-resets      reset every port domain, not one of each kind
#   --reset-rounds N  only the reduced machine, N port resets each followed by a checked timestep

set -u
cd "$(dirname "$0")/.."
ROOT=$PWD
BUILD=$ROOT/build/tb
export TMPDIR=/tmp

SEED=3
PLANTED=0
ONLY=""
ALL_RESETS=""
ROUNDS=0
while [ $# -gt 0 ]; do
    case "$1" in
        --seed)    SEED=$2; shift 2 ;;
        --planted) PLANTED=1; shift ;;
        --only)    ONLY=$2; shift 2 ;;
        --all-resets) ALL_RESETS=+all_resets; shift ;;
        --reset-rounds) ROUNDS=$2; ONLY=reduced; shift 2 ;;
        *) echo "run_reduced: unknown option $1"; exit 2 ;;
    esac
done

for tool in verilator python3; do
    command -v $tool > /dev/null || { echo "run_reduced: FAIL $tool not found"; exit 1; }
done

mkdir -p "$BUILD"
STATUS=0
SUMMARY=()

# ============================================================================
# Sources
# ============================================================================

RTL_PKG=$(find rtl -name '*_pkg.sv' | sort)
RTL=$(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
SIM_MODELS=$(ls sim/ecp5/*.v sim/ecp5/*.sv)
TB_COMMON="tb/common/tb_pkg.sv tb/common/vector_file.sv tb/bfm/lane_wire.sv tb/common/torus_cable.sv tb/common/ref_clock.sv"
VERILATOR="verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --unroll-count 1 --timescale 1ns/1ps"
VERILATOR="$VERILATOR -MAKEFLAGS OPT_FAST=-O2"

# Build one testbench: name, top module, sources
build() {
    local name=$1 top=$2; shift 2
    mkdir -p "$BUILD/$name"
    rm -f "$BUILD/$name/obj_dir/$top"
    echo "==== build $name"
    if ! $VERILATOR --Mdir "$BUILD/$name/obj_dir" --top-module "$top" "$@" -o "$top" \
            > "$BUILD/$name/build.log" 2>&1; then
        grep -E "%Error|error:" "$BUILD/$name/build.log" | head -20
        echo "run_reduced: FAIL build of $name"
        return 1
    fi
}

# Run one simulation and require its PASS line and no ERROR line
run() {
    local name=$1 log=$2 tag=$3; shift 3
    local start=$SECONDS
    echo "==== run $name"
    "$@" > "$log" 2>&1
    local rc=$?
    if [ $rc -eq 0 ] && grep -q "^\[$tag\] PASS" "$log" && ! grep -qw "ERROR" "$log"; then
        SUMMARY+=("PASS  $name  $((SECONDS - start)) s")
        return 0
    fi
    grep -Ew "ERROR|FAIL" "$log" | head -20
    SUMMARY+=("FAIL  $name  $((SECONDS - start)) s  (log $log)")
    return 1
}

want() { [ -z "$ONLY" ] || [ "$ONLY" = "$1" ]; }

# ============================================================================
# Model self-tests
# ============================================================================

if want pair; then
    build pair tb_link_pair tb/common/tb_pkg.sv tb/bfm/lane_wire.sv tb/bfm/link_endpoint.sv \
        tb/bfm/tb_link_pair.sv || { STATUS=1; SUMMARY+=("FAIL  pair build"); }
    run pair "$BUILD/pair/run.log" pair "$BUILD/pair/obj_dir/tb_link_pair" || STATUS=1
    # The scoreboard must catch one corrupted expected word
    "$BUILD/pair/obj_dir/tb_link_pair" +bad_expect > "$BUILD/pair/planted.log" 2>&1
    if grep -q "^\[pair\] FAIL" "$BUILD/pair/planted.log"; then
        SUMMARY+=("PASS  pair planted fault caught")
    else
        SUMMARY+=("FAIL  pair planted fault not caught"); STATUS=1
    fi
fi

if want network; then
    build network tb_network tb/common/tb_pkg.sv tb/net/frame_network.sv tb/net/tb_network.sv || \
        { STATUS=1; SUMMARY+=("FAIL  network build"); }
    run network "$BUILD/network/run.log" tb_network "$BUILD/network/obj_dir/tb_network" || STATUS=1
    "$BUILD/network/obj_dir/tb_network" +break_route > "$BUILD/network/planted.log" 2>&1
    if grep -q "^\[tb_network\] FAIL" "$BUILD/network/planted.log"; then
        SUMMARY+=("PASS  network planted route fault caught")
    else
        SUMMARY+=("FAIL  network planted route fault not caught"); STATUS=1
    fi
fi

# ============================================================================
# Reduced machine
# ============================================================================

if want reduced || want exponent || want drain; then
    VECTORS=$BUILD/vectors/reduced-seed$SEED
    rm -rf "$VECTORS"
    echo "==== vectors seed $SEED"
    if ! PYTHONPATH=model python3 -m gorget.vectors --machine reduced --seed "$SEED" --set random \
            --timesteps 2 --out "$VECTORS" > "$BUILD/vectors.log" 2>&1; then
        cat "$BUILD/vectors.log"
        echo "run_reduced: FAIL vector generation"
        STATUS=1
    fi

    # The flag line of each case against the model's node flags in the
    # vectors: a timestep of a flagged case must be flagged on some node,
    # and one of an unflagged case on none
    case_flags() {
        PYTHONPATH=model python3 - "$@" <<'EOF'
import os
import sys

from gorget.cases import read_case

folder, cases = sys.argv[1], sys.argv[2:]
nodes = sorted(name for name in os.listdir(folder) if name.startswith("node"))
failed = 0
for index, path in enumerate(cases):
    stated = int(read_case(path)["flag"])
    flags = []
    for node in nodes:
        with open(os.path.join(folder, node, f"ts{index}", "exponent_error.hex")) as src:
            flags.append(int(src.read().split()[0], 16))
    line = f"ts{index} {os.path.basename(path)}: node flags {' '.join(map(str, flags))}, case flag {stated}"
    if any(flags) == bool(stated):
        print(line)
    else:
        print(f"run_reduced: FAIL exponent vectors {line}")
        failed = 1
sys.exit(failed)
EOF
    }

    # Exponent cases at the upper limit, under the lower limit, over the
    # upper limit and at the lower limit. The random set's timestep is left
    # out, because low_limit is the exact timestep after the flagged ones.
    EXPONENT_CASES=$(printf "tests/cases/exponent/%s.case " high_limit low_over high_over low_limit)
    EXPONENT_VECTORS=$BUILD/vectors/reduced-exponent-seed$SEED
    rm -rf "$EXPONENT_VECTORS"
    echo "==== exponent vectors"
    if ! PYTHONPATH=model python3 -m gorget.vectors --machine reduced --seed "$SEED" --set random \
            $(printf -- "--case %s " $EXPONENT_CASES) --timesteps 0 \
            --out "$EXPONENT_VECTORS" > "$BUILD/exponent_vectors.log" 2>&1; then
        cat "$BUILD/exponent_vectors.log"
        echo "run_reduced: FAIL exponent vector generation"
        STATUS=1
    elif ! case_flags "$EXPONENT_VECTORS" $EXPONENT_CASES >> "$BUILD/exponent_vectors.log" 2>&1; then
        grep -E "FAIL|Error" "$BUILD/exponent_vectors.log"
        echo "run_reduced: FAIL exponent vector flags"
        STATUS=1
    fi

    # The planted run takes low_limit, with node 0 stated flagged, and
    # high_over, with node 0 stated unflagged and the core reset and abort
    # after it. The flag check must report the low_limit vectors, and the
    # check before the clears must report high_over on node 0.
    PLANTED_CASES=$(printf "tests/cases/exponent/%s.case " low_limit high_over)
    PLANTED_VECTORS=$BUILD/vectors/reduced-exponent-planted
    rm -rf "$PLANTED_VECTORS"
    if PYTHONPATH=model python3 -m gorget.vectors --machine reduced --seed "$SEED" --set random \
            $(printf -- "--case %s " $PLANTED_CASES) \
            --timesteps 0 --out "$PLANTED_VECTORS" >> "$BUILD/exponent_vectors.log" 2>&1; then
        echo 1 > "$PLANTED_VECTORS/node0/ts0/exponent_error.hex"
        echo 0 > "$PLANTED_VECTORS/node0/ts1/exponent_error.hex"
        case_flags "$PLANTED_VECTORS" $PLANTED_CASES > "$BUILD/exponent_planted_vectors.log" 2>&1
    else
        cat "$BUILD/exponent_vectors.log"
        echo "run_reduced: FAIL planted exponent vector generation"
        STATUS=1
    fi

    if [ $PLANTED -eq 1 ]; then
        # Flip the low bit of one expected potential word of node 2, and move
        # the first frame of node 0 to the next port in the model's list
        python3 - "$VECTORS" <<'EOF'
import sys
folder = sys.argv[1]
path = folder + "/node2/ts0/potential_l1.hex"
lines = open(path).read().split("\n")
lines[37] = format(int(lines[37], 16) ^ 1, "05x")
open(path, "w").write("\n".join(lines))
path = folder + "/node0/ts0/frames_tx.txt"
lines = open(path).read().split("\n")
head = lines[0].split()
head[-1] = str((int(head[-1]) + 1) % 4)
lines[0] = " ".join(head)
open(path, "w").write("\n".join(lines))
EOF
    fi

    build reduced tb_reduced $TB_COMMON tb/bfm/particle_bus_bfm.sv tb/bfm/qspi_master_bfm.sv \
        $RTL_PKG $SIM_MODELS $RTL tb/reduced/tb_reduced.sv || { STATUS=1; SUMMARY+=("FAIL  reduced build"); }
    SIM=$BUILD/reduced/obj_dir/tb_reduced

    # The core reset and abort follow high_over, and the machine recovers
    # before low_limit
    exponent_run() {
        run "reduced exponent" "$BUILD/reduced/exponent.log" reduced \
            "$SIM" +vectors="$EXPONENT_VECTORS" +scenario=exponent +timesteps=4 +clear_after=2 +seed=$SEED
    }

    # Node 0's wrong expectations, node 3's flag held low, node 2's abort
    # counted at done and every planted clear fault must be reported, and
    # the run must fail. It ends after the clears, with no recovery.
    exponent_planted_run() {
        echo "==== run reduced exponent planted"
        "$SIM" +vectors="$PLANTED_VECTORS" +scenario=exponent +timesteps=2 +clear_after=1 +seed=$SEED \
            +planted_flag=3 +planted_done_abort=2 +planted_clear > "$BUILD/reduced/exponent_planted.log" 2>&1
        exponent_planted_caught > /dev/null
    }
    PLANTED_REPORTS=(
        "exponent ts0: node 0 STATUS \[13\] 0, model flag 1"
        "exponent ts1: node 3 STATUS \[13\] 0, model flag 1"
        "exponent ts1: node 2 ABORTS [0-9]* at done, expected"
        "exponent ts1: node 0 not flagged by the model before the clears"
        "exponent ts1: node 3 STATUS \[13\] 0 before the clears"
        "node 0 STATUS \[13\] 1 after its core reset"
        "node 0 EXPONENT_ERRORS [1-9][0-9]* after its core reset, expected 0"
        "node 0 ABORTS [1-9][0-9]* after its core reset, expected 0"
        "node 1 STATUS \[13\] 1 after the abort"
        "node 2 EXPONENT_ERRORS [0-9]* after the abort, expected"
        "node 3 STATUS \[3:2\] 11 after the abort"
        "node 3 ABORTS [0-9]* after the abort, expected"
        "^\[reduced\] FAIL"
    )
    exponent_planted_caught() {
        local log=$BUILD/reduced/exponent_planted.log caught=0
        for pattern in "${PLANTED_REPORTS[@]}"; do
            grep -q "$pattern" "$log" || { echo "not reported: $pattern"; caught=1; }
        done
        grep -q "FAIL exponent vectors ts0 low_limit.case: node flags 1 0 0 0, case flag 0" \
            "$BUILD/exponent_planted_vectors.log" || { echo "not reported: low_limit stated flagged"; caught=1; }
        return $caught
    }
    planted_summary() {
        if exponent_planted_caught > "$BUILD/reduced/exponent_planted_missed.log"; then
            SUMMARY+=("PASS  reduced exponent planted flags, expectations, abort counts and clear faults caught")
        else
            SUMMARY+=("FAIL  reduced exponent planted faults not all caught  (list $BUILD/reduced/exponent_planted_missed.log)")
            STATUS=1
        fi
    }

    if [ $PLANTED -eq 1 ]; then
        "$SIM" +vectors="$VECTORS" +scenario=main +seed=$SEED > "$BUILD/reduced/planted.log" 2>&1
        # The potential word is reported alone only while the rest of node
        # 2's potential matches, so the port count is the required catch
        if grep -q "node 0 port . sent .* frames, model routes" "$BUILD/reduced/planted.log" && \
           grep -q "^\[reduced\] FAIL" "$BUILD/reduced/planted.log"; then
            SUMMARY+=("PASS  reduced planted port count caught")
        else
            SUMMARY+=("FAIL  reduced planted port count not caught"); STATUS=1
        fi
        if grep -q "node 2 plane 1 address 37" "$BUILD/reduced/planted.log"; then
            SUMMARY+=("PASS  reduced planted potential word caught")
        else
            SUMMARY+=("MISS  reduced planted potential word not reported alone")
        fi
    elif [ "$ROUNDS" -gt 0 ]; then
        # About 130 us of simulated time a round
        run "reduced reset rounds" "$BUILD/reduced/reset_rounds.log" reduced \
            "$SIM" +vectors="$VECTORS" +scenario=reset_rounds +rounds=$ROUNDS +seed=$SEED \
            +limit_us=$((ROUNDS * 300 + 1000)) || STATUS=1
        grep -E "^\[reduced\] (round|reset rounds)" "$BUILD/reduced/reset_rounds.log" | grep -v "node . "
    elif [ "$ONLY" = exponent ]; then
        exponent_run || STATUS=1
        exponent_planted_run
        planted_summary
    elif [ "$ONLY" = drain ]; then
        run "reduced drain" "$BUILD/reduced/drain.log" reduced \
            "$SIM" +vectors="$VECTORS" +scenario=drain +seed=$SEED || STATUS=1
    else
        # Two simulations at once, one core each: main, the abort windows
        # and the exponent planted run, and the resets, the exponent
        # scenario and the drain before READY
        ( run "reduced main" "$BUILD/reduced/main.log" reduced \
              "$SIM" +vectors="$VECTORS" +scenario=main +seed=$SEED
          main_status=$?
          run "reduced windows" "$BUILD/reduced/windows.log" reduced \
              "$SIM" +vectors="$VECTORS" +scenario=windows +seed=$SEED
          windows_status=$?
          exponent_planted_run
          planted_status=$?
          [ $main_status -eq 0 ] && [ $windows_status -eq 0 ] && [ $planted_status -eq 0 ] ) &
        MAIN_PID=$!
        ( run "reduced resets" "$BUILD/reduced/resets.log" reduced \
              "$SIM" +vectors="$VECTORS" +scenario=resets +seed=$SEED $ALL_RESETS
          resets_status=$?
          exponent_run
          exponent_status=$?
          run "reduced drain" "$BUILD/reduced/drain.log" reduced \
              "$SIM" +vectors="$VECTORS" +scenario=drain +seed=$SEED
          drain_status=$?
          [ $resets_status -eq 0 ] && [ $exponent_status -eq 0 ] && [ $drain_status -eq 0 ] ) &
        RESETS_PID=$!
        wait $MAIN_PID || STATUS=1
        wait $RESETS_PID || STATUS=1
        for name in main windows resets exponent drain; do
            if grep -q "^\[reduced\] PASS" "$BUILD/reduced/$name.log" && ! grep -qw "ERROR" "$BUILD/reduced/$name.log"; then
                SUMMARY+=("PASS  reduced $name")
            else
                SUMMARY+=("FAIL  reduced $name  (log $BUILD/reduced/$name.log)")
            fi
        done
        planted_summary
    fi
fi

# ============================================================================
# Summary
# ============================================================================

echo "==== summary"
printf '%s\n' "${SUMMARY[@]}"
[ $STATUS -eq 0 ] && echo "run_reduced: PASS" || echo "run_reduced: FAIL"
exit $STATUS
