#!/usr/bin/env bash
# ============================================================================
# unload_reset.sh  Core resets across an unload, real and planted stores
# ============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/host/unload_reset}
mkdir -p "$OUT"

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || { fail "unload_reset: tool $tool missing"; echo "$passed passed, $failed failed"; exit 1; }
done

CORE=("$ROOT"/rtl/core/core_pkg.sv)
for source in "$ROOT"/rtl/core/*.sv; do
    case $source in *_pkg.sv) ;; *) CORE+=("$source") ;; esac
done
HOST=("$ROOT"/rtl/host/host_sync.sv "$ROOT"/rtl/host/host_reset_bridge.sv "$ROOT"/rtl/host/host_fifo.sv
      "$ROOT"/rtl/host/host_snapshot.sv "$ROOT"/rtl/host/host_core.sv "$ROOT"/rtl/host/host_bus.sv
      "$ROOT"/rtl/host/host_qspi.sv "$ROOT"/rtl/host/host_flash.sv "$ROOT"/rtl/host/host_regs.sv
      "$ROOT"/rtl/host/host_if.sv)
MODELS=("$ROOT"/sim/ecp5/BB.v "$ROOT"/sim/ecp5/ODDRX1F.sv "$ROOT"/sim/ecp5/USRMCLK.sv)

# ============================================================================
# Planted store
# ============================================================================

# The unload queue's reset spares a push, so the queue keeps a request offered
# in the reset's first cycle. After a single-cycle reset that request is read
# and answered, while a longer reset clears it on its second edge.
PLANT=$OUT/planted/core_stores.sv
mkdir -p "$OUT/planted"
python3 - "$ROOT/rtl/core/core_stores.sv" "$PLANT" <<'PY'
import sys
source, target = sys.argv[1], sys.argv[2]
old = """        store_fifo #(.WIDTH($bits(host_entry_t)), .DEPTH(HEAD_DEPTH),
                    .CLEAR_LSB(30), .CLEAR_WIDTH(4)) fifo (
            .clk         (clk),
            .rst         (rst),"""
new = """        logic queue_reset;
        assign queue_reset = (h == 1) ? rst && !host_push[1] : rst;

        store_fifo #(.WIDTH($bits(host_entry_t)), .DEPTH(HEAD_DEPTH),
                    .CLEAR_LSB(30), .CLEAR_WIDTH(4)) fifo (
            .clk         (clk),
            .rst         (queue_reset),"""
text = open(source).read()
if text.count(old) != 1:
    sys.exit("unload queue reset found %d times" % text.count(old))
open(target, "w").write(text.replace(old, new))
PY
plant_ok=$?

# ============================================================================
# Runs
# ============================================================================

# Builds and runs one case: name, plusargs, then the core sources
run_case() {
    local name=$1 plusargs=$2
    shift 2
    if iverilog -g2012 -o "$OUT/$name.vvp" -s tb_unload_reset "$@" "${HOST[@]}" "${MODELS[@]}" \
            "$ROOT"/tests/host/tb_unload_reset.sv > "$OUT/$name-build.log" 2>&1; then
        # shellcheck disable=SC2086
        vvp -n "$OUT/$name.vvp" $plusargs > "$OUT/$name.log" 2>&1
    else
        echo "build failed" > "$OUT/$name.log"
    fi
}

PLANTED=()
for source in "${CORE[@]}"; do
    [ "$(basename "$source")" = core_stores.sv ] && source=$PLANT
    PLANTED+=("$source")
done

run_case real "" "${CORE[@]}" &
if [ $plant_ok -eq 0 ]; then
    run_case planted +length=1 "${PLANTED[@]}" &
else
    echo "plant not applied" > "$OUT/planted.log"
fi
wait

# ============================================================================
# Results
# ============================================================================

# Any assertion error of the RTL fails the run
late_errors() { awk -f "$ROOT/tests/late_errors.awk" "$1"; }

log=$OUT/real.log
grep -E '^(FAIL|resets)' "$log" | sed 's/^/  /'
if grep -Eq "^unload_reset: [1-9][0-9]* passed, 0 failed$" "$log" && [ "$(late_errors "$log")" -eq 0 ]; then
    pass "core resets across an unload: $(grep -E '^unload_reset:' "$log")"
else
    fail "core resets across an unload (see $log)"
fi

log=$OUT/planted.log
if grep -Eq "^unload_reset: [0-9]+ passed, 0 failed$" "$log" || ! grep -q "^FAIL unload_reset_no_store_read " "$log"; then
    fail "planted unload queue not caught by unload_reset_no_store_read (see $log)"
else
    pass "planted unload queue caught by unload_reset_no_store_read"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
