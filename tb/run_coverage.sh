#!/usr/bin/env bash
# ============================================================================
# run_coverage.sh  RTL line coverage of the reduced-machine scenarios
# ============================================================================
#
# Usage: tb/run_coverage.sh [--seed S] [--bar PERCENT] [--reuse]
#   Builds the reduced machine with line coverage, runs both scenarios, and
#   fails if the lines of rtl/ are covered below the bar (90 by default).

set -u
cd "$(dirname "$0")/.."
ROOT=$PWD
BUILD=$ROOT/build/tb/coverage
export TMPDIR=/tmp

SEED=3
BAR=90
REUSE=0
while [ $# -gt 0 ]; do
    case "$1" in
        --seed) SEED=$2; shift 2 ;;
        --bar)  BAR=$2; shift 2 ;;
        --reuse) REUSE=1; shift ;;
        *) echo "run_coverage: unknown option $1"; exit 2 ;;
    esac
done
for tool in verilator verilator_coverage python3; do
    command -v $tool > /dev/null || { echo "run_coverage: FAIL $tool not found"; exit 1; }
done
mkdir -p "$BUILD"

VECTORS=$BUILD/vectors
rm -rf "$VECTORS"
if ! PYTHONPATH=model python3 -m gorget.vectors --machine reduced --seed "$SEED" --set random \
        --timesteps 2 --out "$VECTORS" > "$BUILD/vectors.log" 2>&1; then
    cat "$BUILD/vectors.log"
    echo "run_coverage: FAIL vector generation"
    exit 1
fi

RTL_PKG=$(find rtl -name '*_pkg.sv' | sort)
RTL=$(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
SIM_MODELS=$(ls sim/ecp5/*.v sim/ecp5/*.sv)
echo "==== build with line coverage"
if [ $REUSE -eq 1 ] && [ -x "$BUILD/obj_dir/tb_reduced" ]; then
    echo "reusing $BUILD/obj_dir/tb_reduced"
elif ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --unroll-count 1 \
        --timescale 1ns/1ps -MAKEFLAGS OPT_FAST=-O1 --coverage-line --Mdir "$BUILD/obj_dir" \
        --top-module tb_reduced \
        tb/common/tb_pkg.sv tb/common/vector_file.sv tb/bfm/lane_wire.sv tb/common/torus_cable.sv \
        tb/common/ref_clock.sv tb/bfm/particle_bus_bfm.sv tb/bfm/qspi_master_bfm.sv \
        $RTL_PKG $SIM_MODELS $RTL tb/reduced/tb_reduced.sv -o tb_reduced > "$BUILD/build.log" 2>&1; then
    grep -E "%Error|error:" "$BUILD/build.log" | head -20
    echo "run_coverage: FAIL build"
    exit 1
fi

# A scenario that fails still counts its lines, and its log is kept. RTL
# assertions would stop the run before the coverage is written, so they are
# allowed to continue here, and the step fails on them after the report.
echo "==== run both scenarios"
CONTINUE=+verilator+error+limit+1000000
(cd "$BUILD" && ./obj_dir/tb_reduced +vectors="$VECTORS" +scenario=main $CONTINUE \
    +verilator+coverage+file+main.dat > main.log 2>&1) &
PID_MAIN=$!
(cd "$BUILD" && ./obj_dir/tb_reduced +vectors="$VECTORS" +scenario=resets $CONTINUE \
    +verilator+coverage+file+resets.dat > resets.log 2>&1) &
PID_RESETS=$!
wait $PID_MAIN
wait $PID_RESETS
for name in main resets; do
    [ -s "$BUILD/$name.dat" ] || { echo "run_coverage: FAIL no coverage data from $name"; exit 1; }
done

verilator_coverage --write-info "$BUILD/coverage.info" "$BUILD/main.dat" "$BUILD/resets.dat" \
    > "$BUILD/merge.log" 2>&1 || { echo "run_coverage: FAIL merge"; exit 1; }

# Lines found and hit per RTL file, from the lcov records
STATUS=0
python3 - "$BUILD/coverage.info" "$BAR" "$ROOT" <<'EOF' || STATUS=1
import sys
path, bar, root = sys.argv[1], float(sys.argv[2]), sys.argv[3]
files = {}
current = None
for line in open(path):
    line = line.strip()
    if line.startswith("SF:"):
        current = line[3:]
        if current.startswith(root + "/"):
            current = current[len(root) + 1:]
        files.setdefault(current, {})
    elif line.startswith("DA:") and current is not None:
        number, count = line[3:].split(",")[:2]
        hits = files[current]
        hits[int(number)] = max(hits.get(int(number), 0), int(count))
rtl = {f: h for f, h in files.items() if f.startswith("rtl/")}
if not rtl:
    print("run_coverage: FAIL no RTL lines in the coverage data")
    sys.exit(1)
found = hit = 0
for name in sorted(rtl):
    lines = rtl[name]
    f, h = len(lines), sum(1 for c in lines.values() if c > 0)
    found += f
    hit += h
    print(f"{name:40s} {h:6d} of {f:6d} lines  {100.0 * h / max(f, 1):6.1f}%")
total = 100.0 * hit / found
print(f"{'rtl/ total':40s} {hit:6d} of {found:6d} lines  {total:6.1f}%")
if total < bar:
    print(f"run_coverage: FAIL {total:.1f}% below the bar of {bar:.0f}%")
    sys.exit(1)
print(f"run_coverage: PASS {total:.1f}% at a bar of {bar:.0f}%")
EOF

# RTL assertions
for name in main resets; do
    errors=$(awk -f tests/late_errors.awk "$BUILD/$name.log") || errors=unknown
    if [ "$errors" != 0 ]; then
        grep -m 5 '%Error:' "$BUILD/$name.log"
        echo "run_coverage: FAIL $name: $errors RTL assertion errors (log $BUILD/$name.log)"
        STATUS=1
    fi
done
exit $STATUS
