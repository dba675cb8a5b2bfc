#!/usr/bin/env bash
# ============================================================================
# run_full.sh  Full-size node among fifteen modeled neighbors
# ============================================================================
#
# Usage: tb/run_full.sh [--seed S] [--set KIND] [--only CASES] [--planted]
#   Runs every case of the table below, three simulations at once.
#   --seed, --set  charge set of the random and fault cases (default random, seed 5)
#   --only CASES   run the cases named, separated by commas
#   --planted      plant faults in the model's files and the stimulus, and
#                  expect each to be reported

set -u
cd "$(dirname "$0")/.."
ROOT=$PWD
BUILD=$ROOT/build/tb/full
export TMPDIR=/tmp

SEED=5
KIND=random
ONLY=""
PLANTED=0
while [ $# -gt 0 ]; do
    case "$1" in
        --seed)    SEED=$2; shift 2 ;;
        --set)     KIND=$2; shift 2 ;;
        --only)    ONLY=$2; shift 2 ;;
        --planted) PLANTED=1; shift ;;
        *) echo "run_full: unknown option $1"; exit 2 ;;
    esac
done

for tool in verilator python3; do
    command -v $tool > /dev/null || { echo "run_full: FAIL $tool not found"; exit 1; }
done
mkdir -p "$BUILD"

# ============================================================================
# Cases
# ============================================================================

# name          vectors        node  skew (ps)  plusargs
CASES="
random-0        main           5     0          -
random-5        main           5     5000       -
clustered-0     clustered      10    0          +timesteps=2,+refused_start,+table_write_ts=0
clustered-5     clustered      10    5000       +timesteps=2,+refused_start,+table_write_ts=0
fault-clock     two            5     0          +fault=clock,+fault_port=1
fault-crc       two            10    5000       +fault=crc,+fault_port=2
ctrl-reset      two            5     0          +ctrl_reset,+timesteps=2
link-down       two            5     0          +fault=down,+fault_port=1,+port_training
fault-train     two            10    5000       +fault=clock,+fault_port=2,+port_training
"
PLANTED_CASES="
planted-frames  main           5     0          -
planted-table   clustered      10    0          +timesteps=1,+table_write_ts=0,+planted_table
planted-fault   two            5     0          +fault=none,+fault_port=1
planted-refused clustered      10    0          +timesteps=2,+refused_start,+planted_reload
planted-ctrl    main           5     0          +ctrl_reset,+planted_no_reset,+planted_node_clear
planted-zhold   main           5     0          +planted_z_hold
planted-late    two            5     0          +fault=clock,+fault_port=1,+planted_bind
planted-quiet   two            5     0          +fault=down,+fault_port=1,+planted_quiet
planted-slow    main           5     0          +planted_slow
"
[ $PLANTED -eq 1 ] && CASES=$PLANTED_CASES
if [ -n "$ONLY" ]; then
    CASES=$(echo "$CASES" | awk -v names=",$ONLY," 'NF && index(names, "," $1 ",")')
    [ -n "$CASES" ] || { echo "run_full: FAIL no case $ONLY"; exit 2; }
fi

# ============================================================================
# Vectors
# ============================================================================

# main: the chosen set, one timestep. two: the same set, two timesteps.
# clustered: clustered set, seed 1 (cluster width 1 cell), two timesteps.
vectors() {
    local name=$1 kind=$2 seed=$3 steps=$4
    rm -rf "$BUILD/vectors-$name"
    PYTHONPATH=model python3 -m gorget.vectors --machine full --seed "$seed" --set "$kind" \
        --timesteps "$steps" --out "$BUILD/vectors-$name" > "$BUILD/vectors-$name.log" 2>&1
}

echo "==== vectors"
NEEDED=$(echo "$CASES" | awk 'NF { print $2 }' | sort -u)
for set in $NEEDED; do
    case $set in
        main)      vectors main "$KIND" "$SEED" 1 & ;;
        two)       vectors two "$KIND" "$SEED" 2 & ;;
        clustered) vectors clustered clustered 1 2 & ;;
    esac
done
FAILED_VECTORS=0
for job in $(jobs -p); do wait $job || FAILED_VECTORS=1; done
for set in $NEEDED; do
    if [ ! -f "$BUILD/vectors-$set/machine.txt" ]; then
        cat "$BUILD/vectors-$set.log"
        FAILED_VECTORS=1
    fi
done
[ $FAILED_VECTORS -eq 0 ] || { echo "run_full: FAIL vector generation"; exit 1; }

if [ $PLANTED -eq 1 ] && echo "$CASES" | grep -q "^planted-frames"; then
    # Three planted faults in the model's files of node 5, each of which one
    # check must report alone: an expected potential word, a point of one of
    # the node's exchange-1 frames, and the out port of one transit frame
    rm -rf "$BUILD/vectors-planted"
    cp -r "$BUILD/vectors-main" "$BUILD/vectors-planted"
    python3 - "$BUILD/vectors-planted/node5" <<'EOF2'
import sys
folder = sys.argv[1]
path = folder + "/potential_l1.hex"
lines = open(path).read().split("\n")
lines[37] = format(int(lines[37], 16) ^ 1, "05x")
open(path, "w").write("\n".join(lines))
path = folder + "/frames_tx.txt"
lines = open(path).read().split("\n")
assert lines[0].startswith("# exchange 1")
lines[5] = format(int(lines[5], 16) ^ 1, "09x")
open(path, "w").write("\n".join(lines))
path = folder + "/transit.txt"
lines = open(path).read().split("\n")
head = lines[0].split()
head[-1] = str((int(head[-1]) + 1) % 4)
lines[0] = " ".join(head)
open(path, "w").write("\n".join(lines))
EOF2
fi

# ============================================================================
# Build
# ============================================================================

RTL_PKG=$(find rtl -name '*_pkg.sv' | sort)
RTL=$(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
SIM_MODELS=$(ls sim/ecp5/*.v sim/ecp5/*.sv)
echo "==== build"
rm -f "$BUILD/obj_dir/tb_full"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --unroll-count 1 \
        --timescale 1ns/1ps -MAKEFLAGS OPT_FAST=-O2 --Mdir "$BUILD/obj_dir" --top-module tb_full \
        -GN=64 -GT=4 -GNODE=5 \
        tb/common/tb_pkg.sv tb/common/vector_file.sv tb/bfm/lane_wire.sv tb/common/torus_cable.sv \
        tb/common/ref_clock.sv tb/bfm/link_endpoint.sv tb/bfm/particle_bus_bfm.sv tb/bfm/qspi_master_bfm.sv \
        tb/net/frame_network.sv $RTL_PKG $SIM_MODELS $RTL tb/full/tb_full.sv -o tb_full \
        > "$BUILD/build.log" 2>&1; then
    grep -E "%Error|error:" "$BUILD/build.log" | head -20
    echo "run_full: FAIL build"
    exit 1
fi

# ============================================================================
# Runs, three at once
# ============================================================================

echo "==== runs"
while read -r name set node skew args; do
    [ -n "$name" ] || continue
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do wait -n; done
    folder=$BUILD/vectors-$set
    [ "$name" = planted-frames ] && folder=$BUILD/vectors-planted
    extra=()
    [ "$args" != "-" ] && IFS=, read -r -a extra <<< "$args"
    echo "$name: node $node, skew $skew ps, vectors $set ${extra[*]}"
    "$BUILD/obj_dir/tb_full" +vectors="$folder" +node="$node" +skew_ps="$skew" "${extra[@]}" \
        > "$BUILD/$name.log" 2>&1 &
done <<< "$CASES"
wait

# ============================================================================
# Results
# ============================================================================

STATUS=0
if [ $PLANTED -eq 1 ]; then
    # Each planted fault must be reported by its own check, and its run fail
    expect() {
        local log=$BUILD/$1.log what=$2 pattern=$3
        if grep -q -E "$pattern" "$log"; then echo "$1: caught $what"
        else echo "$1: MISSED $what"; STATUS=1; fi
    }
    run_failed() {
        grep -q "^\[full\] FAIL" "$BUILD/$1.log" || { echo "$1: MISSED run did not fail"; STATUS=1; }
    }
    if echo "$CASES" | grep -q "^planted-frames"; then
        expect planted-frames "potential word" "potential: 1 of 16384 words differ"
        expect planted-frames "exchange-1 point" "exchange-1 frame 5->.* point 2 is"
        expect planted-frames "transit port" "^\[full\] ERROR .*transit .* left on port"
        run_failed planted-frames
    fi
    if echo "$CASES" | grep -q "^planted-table"; then
        expect planted-table "table words taken while idle" "TABLE_REFUSED \[15:0\] rose by 0"
        expect planted-table "changed exchange-2 frames" "ts0 frames differing from the model: own exchange-1 0, own exchange-2 [1-9]"
        run_failed planted-table
    fi
    if echo "$CASES" | grep -q "^planted-fault"; then
        expect planted-fault "missing flag" "ts0: not flagged after the none fault"
        run_failed planted-fault
    fi
    if echo "$CASES" | grep -q "^planted-refused"; then
        expect planted-refused "start taken after a reload" "START_REFUSED 0 after a start without reload"
        expect planted-refused "flag of the taken start" "refused start changed pb_done or raised pb_abort"
        run_failed planted-refused
    fi
    if echo "$CASES" | grep -q "^planted-ctrl"; then
        expect planted-ctrl "TABLE_ADDRESS kept" "TABLE_ADDRESS 0000000c after a ctrl_clk reset"
        expect planted-ctrl "cut write taken" "TABLE_ADDRESS 00001234 after a ctrl_clk reset that cut its write"
        expect planted-ctrl "NODE_ID cleared" "NODE_ID 00000000 after the soft reset of ctrl_clk"
        expect planted-ctrl "soft reset request kept" "CONTROL 00000002 after a ctrl_clk reset"
        run_failed planted-ctrl
    fi
    if echo "$CASES" | grep -q "^planted-late"; then
        expect planted-late "frame of the ended epoch" "frame H0 .* of epoch byte 1 left the node .* after the start of epoch 2"
        run_failed planted-late
    fi
    if echo "$CASES" | grep -q "^planted-quiet"; then
        expect planted-quiet "start in RECOVER not flagged" "down start 0: not flagged within 20 us"
        run_failed planted-quiet
    fi
    if echo "$CASES" | grep -q "^planted-zhold"; then
        expect planted-zhold "lost launch slots" "z engine 0 stalled: [1-9][0-9]* launch slots lost"
        run_failed planted-zhold
    fi
    if echo "$CASES" | grep -q "^planted-slow"; then
        expect planted-slow "latency over 600 us" "^\[full\] ERROR .*ts0: latency [0-9.]+ us from the start pulse to pb_done, above the bar of 600 us"
        expect planted-slow "LATENCY over 72000 cycles" "^\[full\] ERROR .*ts0: LATENCY register [0-9]+ core_clk cycles, above the bar of 72000"
        run_failed planted-slow
    fi
    [ $STATUS -eq 0 ] && echo "run_full: every planted fault caught" || echo "run_full: FAIL planted faults missed"
    exit $STATUS
fi

while read -r name set node skew args; do
    [ -n "$name" ] || continue
    LOG=$BUILD/$name.log
    echo "==== $name"
    grep -E "latency|LATENCY|framing overhead|first frame|peak occupancy|start interval|potential:|flagged|after the fault|after the link|down start|TABLE_|START_REFUSED|particle bus" "$LOG"
    if grep -q "^\[full\] PASS" "$LOG" && ! grep -qw "ERROR" "$LOG"; then
        echo "$name: PASS"
    else
        grep -Ew "ERROR|FAIL" "$LOG" | head -20
        echo "$name: FAIL"
        STATUS=1
    fi
done <<< "$CASES"

[ $STATUS -eq 0 ] && echo "run_full: PASS" || echo "run_full: FAIL"
exit $STATUS
