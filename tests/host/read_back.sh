#!/usr/bin/env bash
# ============================================================================
# read_back.sh  Unload count and epoch register read-back cases
# ============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/host/read_back}
mkdir -p "$OUT"

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

for tool in verilator; do
    command -v "$tool" >/dev/null || { fail "read_back: tool $tool missing"; echo "$passed passed, $failed failed"; exit 1; }
done

CORE=("$ROOT"/rtl/core/core_pkg.sv)
for source in "$ROOT"/rtl/core/*.sv; do
    case $source in *_pkg.sv) ;; *) CORE+=("$source") ;; esac
done
HOST=("$ROOT"/rtl/host/host_sync.sv "$ROOT"/rtl/host/host_reset_bridge.sv "$ROOT"/rtl/host/host_fifo.sv
      "$ROOT"/rtl/host/host_snapshot.sv "$ROOT"/rtl/host/host_core.sv "$ROOT"/rtl/host/host_bus.sv
      "$ROOT"/rtl/host/host_qspi.sv "$ROOT"/rtl/host/host_flash.sv "$ROOT"/rtl/host/host_regs.sv
      "$ROOT"/rtl/host/host_if.sv)
MODELS=("$ROOT"/sim/ecp5/ODDRX1F.sv "$ROOT"/sim/ecp5/USRMCLK.sv "$ROOT"/sim/ecp5/BB.v)
BFM=("$ROOT"/tb/bfm/qspi_master_bfm.sv)

VERILATOR=(verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps)

late_errors() { awk -f "$ROOT/tests/late_errors.awk" "$1"; }

# Builds one testbench: name, top module, then options and sources
build() {
    local name=$1 top=$2
    shift 2
    rm -rf "$OUT/$name"
    "${VERILATOR[@]}" --Mdir "$OUT/$name" --top-module "$top" -o "$top" "$@" > "$OUT/$name-build.log" 2>&1
}

# Runs one case and requires its summary line with no failure and no
# assertion error: name, executable, summary pattern, plusargs
run_case() {
    local name=$1 binary=$2 summary=$3
    shift 3
    local log=$OUT/$name.log
    if [ ! -x "$binary" ]; then
        fail "$name: build failed (see $OUT/$(basename "$(dirname "$binary")")-build.log)"
        return
    fi
    "$binary" "$@" > "$log" 2>&1
    { grep '^torn' "$log"; grep -E '^FAIL|^  ' "$log" | head -n 12; } | sed 's/^/  /'
    if grep -Eq "^$summary: [1-9][0-9]* passed, 0 failed$" "$log" && [ "$(late_errors "$log")" -eq 0 ]; then
        pass "$name: $(grep -E "^$summary:" "$log")"
    else
        fail "$name (see $log)"
    fi
}

# ============================================================================
# Unload count
# ============================================================================

# Start index 5 with count 1,281 and with the largest count, 16,384, each
# followed by a reload of plane 0 and an unload across the wrap
build unload_count_16 tb_unload_count "${CORE[@]}" "${HOST[@]}" "${MODELS[@]}" "${BFM[@]}" \
    "$ROOT"/tests/host/tb_unload_count.sv
build unload_count_64 tb_unload_count -DTB_FULL_SIZE "${CORE[@]}" "${HOST[@]}" "${MODELS[@]}" "${BFM[@]}" \
    "$ROOT"/tests/host/tb_unload_count.sv

for size in 16 64; do
    for test_case in wrap longest; do
        run_case "unload_count_${test_case}_$size" "$OUT/unload_count_$size/tb_unload_count" \
            "unload_count $test_case N=$size" +case=$test_case
    done
done

# ============================================================================
# Epoch read
# ============================================================================

build epoch_read tb_epoch_read "${HOST[@]}" "${MODELS[@]}" "${BFM[@]}" "$ROOT"/tests/host/tb_epoch_read.sv
run_case epoch_read "$OUT/epoch_read/tb_epoch_read" epoch_read

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
