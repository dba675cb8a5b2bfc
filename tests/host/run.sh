#!/usr/bin/env bash
# ============================================================================
# run.sh  Host interface lint, testbench runs and planted faults
# ============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/host/tests
JOBS=2
mkdir -p "$OUT"

RTL=("$ROOT"/rtl/host/host_sync.sv "$ROOT"/rtl/host/host_reset_bridge.sv "$ROOT"/rtl/host/host_fifo.sv
     "$ROOT"/rtl/host/host_snapshot.sv "$ROOT"/rtl/host/host_core.sv "$ROOT"/rtl/host/host_bus.sv
     "$ROOT"/rtl/host/host_qspi.sv "$ROOT"/rtl/host/host_flash.sv "$ROOT"/rtl/host/host_regs.sv
     "$ROOT"/rtl/host/host_if.sv)
MODELS=("$ROOT"/sim/ecp5/BB.v "$ROOT"/sim/ecp5/ODDRX1F.sv "$ROOT"/sim/ecp5/USRMCLK.sv)
BENCH=("$ROOT"/tests/host/tb_node_core.sv "$ROOT"/tests/host/tb_flash.sv "$ROOT"/tests/host/tb_host_if.sv)

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

for tool in verilator iverilog vvp python3; do
    command -v "$tool" >/dev/null || { fail "tool $tool missing"; echo "$passed passed, $failed failed"; exit 1; }
done

# ============================================================================
# Lint
# ============================================================================

if verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module host_if \
        "${RTL[@]}" "${MODELS[@]}" > "$OUT/lint.log" 2>&1; then
    pass "lint"
else
    fail "lint (see $OUT/lint.log)"
fi

# ============================================================================
# Fault tables
# ============================================================================

# Each plant row sets one define that feeds the testbench or its models a
# bad input, and names the checks that must report it.
PLANTS=(
    "PLANT_PHASE             load        min  load_capture_cycle,capture_cycle_whole_run"
    "PLANT_EARLY_DATA        load        min  load_capture_cycle,capture_cycle_whole_run"
    "PLANT_LATE_DATA         load        max  load_capture_cycle,capture_cycle_whole_run"
    "PLANT_STALE_POTENTIAL   timestep    max  timestep_unload_data"
    "PLANT_START_ACCEPTED    refusals    max  refuse_start_without_reload,refuse_start_busy_never_set"
    "PLANT_TABLE_DURING_BUSY refusals    max  refuse_table_during_busy"
    "PLANT_NO_ABORT          abort       max  abort_pin"
    "PLANT_RESPONSE_FLOOD    timestep    max  unload_no_response_drop,timestep_unload_data"
    "PLANT_QSPI_FAST         registers   max  reg_identity"
    "PLANT_FLASH_READ        flash       max  flash_read_back"
    "PLANT_GOLDEN_OPEN       flash       max  flash_golden_untouched,flash_golden_refused_counted"
    "PLANT_LATE_BUS_RESET    reset_bus   max  bus_reset_cut_unload"
    "PLANT_EARLY_WORD        reset_bus   max  bus_reset_first_cycle_word"
    "PLANT_EARLY_START       reset_core  max  core_reset_first_cycle_start"
    "PLANT_EARLY_CS          reset_ctrl  max  ctrl_reset_first_cycle_frame"
    "PLANT_EARLY_SWEEP       reset_bus   max  bus_reset_sweep_met_staged"
    "PLANT_LATE_CLOSE        flash_close max  flash_close_met_sclk_rise"
)

# Each mutation row changes one line in a copy of the RTL and names the checks
# that must report it. A row whose text is not found exactly once fails.
MUTATIONS=(
    "host_core.sv|if (start \|\| aborted) planes_loaded_next = '0;|if (aborted) planes_loaded_next = '0;|timestep|timestep_charges_invalid_after_start"
    "host_core.sv|if (start \|\| aborted) planes_loaded_next = '0;|if (aborted) planes_loaded_next = '0;|refusals|refuse_charges_still_invalid"
    "host_core.sv|if (start \|\| aborted) planes_loaded_next = '0;|if (1'b0) planes_loaded_next = '0;|abort|abort_charges_invalid"
    "host_core.sv|charge_exp[word_plane] <= load_word[25:18];|charge_exp[word_plane] <= 8'h00;|load|load_charges"
    "host_core.sv|planes_loaded_next[word_plane] = (word_addr == AW'(LAST));|planes_loaded_next[word_plane] = 1'b0;|load|load_valid_after_four_planes"
    "host_core.sv|charges_valid <= &planes_loaded_next;|charges_valid <= &planes_loaded_next[2:0];|load|load_valid_after_three_planes_low"
    "host_core.sv|latency_count <= 32'd1;|latency_count <= 32'd0;|timestep|timestep_latency"
    "host_core.sv|(busy \|\| (!word_first && !plane_open))|(!word_first && !plane_open)|refusals|refuse_load_during_busy,refuse_load_never_written,no_load_while_busy_whole_run"
    "host_core.sv|else if (!busy && !start) node_id <= node_id_request;|else node_id <= node_id_request;|refusals|node_id_held_during_busy"
    "host_core.sv|else if (!busy && !start) node_id <= node_id_request;|else if (1'b0) node_id <= node_id_request;|refusals|node_id_applied_after_done"
    "host_core.sv|assign start_next = start_sync & ~start_prev & ~rst;|assign start_next = start_sync & ~rst;|refusals|refuse_start_without_reload"
    "host_core.sv|assign start_next = start_sync & ~start_prev & ~rst;|assign start_next = 1'b0;|refusals|refuse_busy_is_busy,unload_busy_before"
    "host_core.sv|refused_starts <= bump(refused_starts, start_refused);|refused_starts <= refused_starts;|refusals|refuse_start_during_busy"
    "host_core.sv|assign table_valid      = table_word_valid;|assign table_valid      = 1'b0;|refusals|table_write_idle"
    "host_core.sv|assign table_valid      = table_word_valid;|assign table_valid      = 1'b0;|reset_ctrl|ctrl_reset_table_write"
    "host_core.sv|if (requests_left == 0) unload_active <= 1'b0;|if (requests_left == 1) unload_active <= 1'b0;|refusals|unload_during_busy_served_after_done"
    "host_core.sv|potential_exp[response_index[AW+1:AW]], unload_data};|potential_exp[response_index[AW+1:AW]], ~unload_data};|refusals|unload_during_busy_value"
    "host_core.sv|aborts         <= bump(aborts, aborted);|aborts         <= aborts;|abort|abort_counted"
    "host_core.sv|done_flag, abort_flag, charges_valid, busy|done_flag, 1'b0, charges_valid, busy|abort|abort_status_bit"
    "host_core.sv|link_up,                                                 // [7:4]|4'h0,|registers|reg_status_links"
    "host_core.sv|            abort_flag    <= 1'b1;|            abort_flag    <= 1'b0;|reset_core|core_reset_abort_pin"
    "host_if.sv|.rst              (core_rst),|.rst              (1'b0),|reset_core|core_reset_charges_invalid,core_reset_cut_unload,core_reset_unload_count"
    "host_bus.sv|pb_done  <= done_sync;|pb_done  <= abort_sync;|timestep|timestep_done_pin"
    "host_bus.sv|pb_abort <= abort_sync;|pb_abort <= 1'b1;|abort|abort_recovers"
    "host_regs.sv|table_address <= table_address + 1'b1;|table_address <= table_address;|refusals|table_address_advances"
    "host_regs.sv|epoch_high <= epoch[39:32];|epoch_high <= 8'h00;|timestep|timestep_epoch"
    "host_regs.sv|            node_id <= write_data[3:0];|            node_id <= node_id \| write_data[3:0];|registers|reg_last_write_wins"
    "host_regs.sv|assign soft_rst_port_tx = control[7:4];|assign soft_rst_port_tx = control[11:8];|registers|reg_soft_resets"
    "host_regs.sv|CRC_FAIL_23:    read_data = {crc_fail_count[3], crc_fail_count[2]};|CRC_FAIL_23:    read_data = {crc_fail_count[2], crc_fail_count[3]};|registers|reg_crc_counts"
    "host_regs.sv|MONITOR_01:     read_data = {monitor_status[1], monitor_status[0]};|MONITOR_01:     read_data = {monitor_status[0], monitor_status[1]};|registers|reg_monitor"
    "host_qspi.sv|nibbles  <= (nibbles == 8'd20) ? 8'd13 : nibbles + 1'b1;|nibbles  <= (nibbles == 8'd20) ? 8'd12 : nibbles + 1'b1;|registers|reg_burst"
    "host_reset_bridge.sv|assign a_clear = (a_req & a_seen & ~a_done) \| a_echo;|assign a_clear = (a_req & a_seen) \| a_echo;|reset_bus|bus_reset_first_cycle_word,bus_reset_reload,bus_reset_unload_data"
    "host_qspi.sv|assign active = !cs_n_sync && !rst && armed;|assign active = !cs_n_sync && !rst;|reset_ctrl|ctrl_reset_cut_frame"
    "host_core.sv|refused_starts <= bump(refused_starts, start_refused);|refused_starts <= refused_starts;|abort|abort_next_start_refused"
    "host_core.sv|if (requests_left == 0) unload_active <= 1'b0;|if (requests_left == 1) unload_active <= 1'b0;|timestep|timestep_unload_count"
    "host_core.sv|if (requests_left == 0) unload_active <= 1'b0;|if (requests_left == 1) unload_active <= 1'b0;|reset_bus|bus_reset_unload_count"
    "host_core.sv|potential_exp[response_index[AW+1:AW]], unload_data};|potential_exp[response_index[AW+1:AW]], ~unload_data};|reset_core|core_reset_unload_data"
    "host_core.sv|charge_exp[word_plane] <= load_word[25:18];|charge_exp[word_plane] <= 8'h00;|reset_core|core_reset_reload"
    "host_core.sv|planes_loaded_next[word_plane] = (word_addr == AW'(LAST));|planes_loaded_next[word_plane] = 1'b0;|reset_core|core_reset_valid_before"
    "host_bus.sv|pb_done  <= done_sync;|pb_done  <= 1'b0;|reset_core|core_reset_recovers"
    "host_regs.sv|EPOCH_LOW:      read_data = epoch[31:0];|EPOCH_LOW:      read_data = epoch[39:8];|reset_ctrl|ctrl_reset_status_snapshot"
    "host_core.sv|exponent_errors <= bump(exponent_errors, done && exponent_error);|exponent_errors <= bump(exponent_errors, done);|exponent|exponent_count_held"
    "host_core.sv|exponent_errors <= bump(exponent_errors, done && exponent_error);|exponent_errors <= bump(exponent_errors, done);|timestep|timestep_no_exponent_error"
    "host_core.sv|                exponent_flag <= exponent_error;|                exponent_flag <= 1'b0;|exponent|exponent_status_bit"
    "host_core.sv|exponent_errors <= bump(exponent_errors, done && exponent_error);|exponent_errors <= bump(exponent_errors, (done \|\| aborted) && exponent_error);|exponent|exponent_abort_not_counted"
    "host_core.sv|            if (accepted \|\| aborted)|            if (1'b0)|exponent|exponent_abort_not_flagged"
    "host_core.sv|assign accepted = offered_last && !start_refused;|assign accepted = offered_last;|abort|abort_refused_start_keeps_flag,abort_refused_start_status"
    "host_regs.sv|            control                <= '0;|            control                <= control;|reset_ctrl|ctrl_soft_reset_clears_control"
    "host_regs.sv|{18'h0, exponent_flag, flash_state, core_flags}|{19'h0, flash_state, core_flags}|exponent|exponent_status_bit"
    "host_if.sv|.exponent_error   (exponent_error),|.exponent_error   (1'b0),|exponent|exponent_counted"
    "host_regs.sv|        if (power_rst)|        if (power_rst \|\| rst)|reset_ctrl|ctrl_soft_reset_keeps_node_id,ctrl_reset_cut_frame"
    "host_regs.sv|        if (power_rst)|        if (1'b0)|reset_ctrl|ctrl_power_reset_clears_node_id"
    "host_flash.sv|            flash_cs_n    <= 1'b1;|            flash_cs_n    <= 1'bx;|load|no_unknown_control_after_reset"
    "host_regs.sv|assign table_word       = {table_address, write_data[18:0]};|assign table_word       = {table_address, 1'b0, write_data[17:0]};|refusals|table_write_idle"
    "host_qspi.sv|assign active = !cs_n_sync && !rst && armed;|assign active = !cs_n_sync && !rst;|reset_ctrl|ctrl_reset_held_frame_write,ctrl_reset_held_frame_read,ctrl_reset_late_fall_write,ctrl_reset_late_fall_read,ctrl_reset_early_fall_write"
    "host_qspi.sv|if (rst \|\| cs_n_sync) armed <= cs_n_sync;|if (cs_n_sync) armed <= cs_n_sync;|reset_ctrl|ctrl_reset_held_frame_write,ctrl_reset_held_frame_read,ctrl_reset_late_fall_write,ctrl_reset_late_fall_read,ctrl_reset_early_fall_write"
    "host_qspi.sv|if (rst \|\| cs_n_sync) armed <= cs_n_sync;|if (rst) armed <= cs_n_sync;|reset_ctrl|ctrl_reset_held_frame_next,ctrl_reset_fall_frame_next"
    "host_qspi.sv|host_sync #(.WIDTH(6)) u_pins (|host_sync #(.WIDTH(6), .STAGES(3)) u_pins (|reset_ctrl|ctrl_reset_late_fall_write,ctrl_reset_late_fall_read"
    "host_bus.sv|float_out <= float_staged \|\| rst;|float_out <= float_staged;|reset_bus|bus_reset_sweep_released,pb_data_released_whole_run"
    "host_flash.sv|if (rst \|\| closing) begin|if (rst) begin|flash_close|flash_close_command,flash_close_read,flash_sck_low_at_select_whole_run"
)

# These rows on the flash scenario take about 9 s each and run with --full,
# which also runs the timestep scenario at the full size, N = 64.
MUTATIONS_FULL=(
    "host_regs.sv|.take_strobe    (read_commit && address == FLASH_DATA),|.take_strobe    (read_strobe && address == FLASH_DATA),|flash|flash_read_back"
    "host_flash.sv|assign in_primary = address - PRIMARY_BASE <= PRIMARY_END - PRIMARY_BASE;|assign in_primary = 1'b1;|flash|flash_golden_untouched,flash_golden_refused_counted,flash_refused_status"
    "host_flash.sv|shift_out     <= pending;|shift_out     <= ~pending;|flash|flash_program_data"
    "host_flash.sv|: after_gap == ERASE_HEADER ? {8'hD8, position}|: after_gap == ERASE_HEADER ? {8'hD9, position}|flash|flash_erase_done"
    "host_flash.sv|if (!flash_miso) begin|if (1'b0) begin|flash|flash_program_done"
    "host_flash.sv|parameter logic [23:0] PRIMARY_END  = 24'h7FFFFF|parameter logic [23:0] PRIMARY_END  = 24'h7EFFFF|flash|flash_primary_last_sector"
)
[ "${1:-}" = "--full" ] && MUTATIONS+=("${MUTATIONS_FULL[@]}")

# ============================================================================
# Jobs
# ============================================================================

# Builds and runs one testbench in its own folder: name, scenario, corner,
# then iverilog options, RTL files and an optional mutation.
run_job() {
    local dir=$OUT/$1 scenario=$2 corner=$3 defines=$4 file=$5 old=$6 new=$7
    rm -rf "$dir"
    mkdir -p "$dir"
    local sources=("${RTL[@]}")
    if [ -n "$file" ]; then
        cp "${RTL[@]}" "$dir"/
        if ! python3 - "$dir/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("mutation text found %d times" % text.count(old))
open(path, "w").write(text.replace(old, new))
PY
        then
            echo "mutation not applied" > "$dir/run.log"
            return
        fi
        sources=()
        for source in "${RTL[@]}"; do sources+=("$dir/$(basename "$source")"); done
    fi
    # shellcheck disable=SC2086
    if iverilog -g2012 $defines -o "$dir/tb.vvp" -s tb_host_if "${BENCH[@]}" "${sources[@]}" "${MODELS[@]}" \
            > "$dir/build.log" 2>&1; then
        vvp -n "$dir/tb.vvp" +SCENARIO="$scenario" +CORNER="$corner" > "$dir/run.log" 2>&1
    else
        echo "build failed" > "$dir/run.log"
    fi
}

spawn() {
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n; done
    run_job "$@" &
}

spawn nominal_max all max "" "" "" ""
spawn nominal_min all min "" "" "" ""
[ "${1:-}" = "--full" ] && spawn full_size timestep max "-DTB_FULL_SIZE" "" "" ""

for row in "${PLANTS[@]}"; do
    read -r define scenario corner _ <<< "$row"
    spawn "$define" "$scenario" "$corner" "-D$define" "" "" ""
done

for ((j = 0; j < ${#MUTATIONS[@]}; j++)); do
    IFS='|' read -r file old new scenario _ <<< "${MUTATIONS[j]//\\|/$'\x01'}"
    spawn "mutation_$j" "$scenario" max "" "$file" "${old//$'\x01'/|}" "${new//$'\x01'/|}"
done

# An assertion that fires at every start pulse, which no check of the
# testbench sees, so only the error count can catch it
spawn assertion_plant timestep max "" host_core.sv "        assert (core_start == start)" "        assert (!start)"

wait

# ============================================================================
# Results
# ============================================================================

# Any assertion error of the RTL fails the run
late_errors() { awk -f "$ROOT/tests/late_errors.awk" "$1"; }

for corner in max min; do
    log=$OUT/nominal_$corner/run.log
    grep '^FAIL' "$log"
    grep -A1 '^ERROR' "$log" | head -n 4
    if grep -Eq "^all $corner: [1-9][0-9]* passed, 0 failed$" "$log" && [ "$(late_errors "$log")" -eq 0 ]; then
        pass "testbench at the $corner corner: $(grep -E "^all $corner:" "$log")"
    else
        fail "testbench at the $corner corner (see $log)"
    fi
done

if [ "${1:-}" = "--full" ]; then
    log=$OUT/full_size/run.log
    grep '^FAIL' "$log"
    if grep -Eq "^timestep max: [1-9][0-9]* passed, 0 failed$" "$log" && [ "$(late_errors "$log")" -eq 0 ]; then
        pass "full-size node, N = 64: $(grep -E "^timestep max:" "$log")"
    else
        fail "full-size node, N = 64 (see $log)"
    fi
fi

log=$OUT/assertion_plant/run.log
if [ "$(late_errors "$log")" -gt 0 ]; then
    pass "planted assertion caught by the error count: $(late_errors "$log") errors after reset"
else
    fail "planted assertion not caught by the error count (see $log)"
fi

# Every named check must report the fault, and the run must not pass.
caught() {
    local log=$1 checks=$2 check
    grep -Eq ": [0-9]+ passed, 0 failed$" "$log" && return 1
    for check in ${checks//,/ }; do
        grep -q "^FAIL $check " "$log" || return 1
    done
}

for row in "${PLANTS[@]}"; do
    read -r define _ _ check <<< "$row"
    if caught "$OUT/$define/run.log" "$check"; then
        pass "plant $define caught by $check"
    else
        fail "plant $define not caught by $check (see $OUT/$define/run.log)"
    fi
done

for ((j = 0; j < ${#MUTATIONS[@]}; j++)); do
    IFS='|' read -r file _ _ _ check <<< "${MUTATIONS[j]//\\|/$'\x01'}"
    log=$OUT/mutation_$j/run.log
    if caught "$log" "$check"; then
        pass "mutation $j in $file caught by $check"
    else
        fail "mutation $j in $file not caught by $check (see $log)"
    fi
done

# ============================================================================
# Core resets across an unload
# ============================================================================

# Runs after the jobs above, because it holds two cores of its own
log=$OUT/unload_reset.log
bash "$ROOT/tests/host/unload_reset.sh" "$OUT/unload_reset" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^  resets' "$log"
passed=$((passed + $(grep -c '^PASS ' "$log")))
failed=$((failed + $(grep -c '^FAIL ' "$log")))
if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    fail "unload_reset.sh ended with status $status (see $log)"
fi

# ============================================================================
# Unload count and epoch read
# ============================================================================

log=$OUT/read_back.log
bash "$ROOT/tests/host/read_back.sh" "$OUT/read_back" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^  ' "$log"
passed=$((passed + $(grep -c '^PASS ' "$log")))
failed=$((failed + $(grep -c '^FAIL ' "$log")))
if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    fail "read_back.sh ended with status $status (see $log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
