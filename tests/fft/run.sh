#!/bin/sh
# ============================================================================
# run.sh  FFT unit testbenches against model vectors
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/fft/run
SCOPE=${1:-quick}
SIM=${SIM:-icarus}
JOBS=2

# quick runs N = 16 only, as CI does, and full adds N = 64
case $SCOPE in
  quick|full) ;;
  *) echo "usage: $0 [quick|full], SIM=verilator to use Verilator" >&2; exit 2 ;;
esac
case $SIM in
  icarus|verilator) ;;
  *) echo "SIM must be icarus or verilator" >&2; exit 2 ;;
esac

mkdir -p "$OUT"
RTL="rtl/fft/fft_pkg.sv rtl/fft/fft_delay.sv rtl/fft/fft_bf2.sv rtl/fft/fft_twiddle_rom.sv
     rtl/fft/fft_mult18.sv rtl/fft/fft_twiddle.sv rtl/fft/fft_core.sv rtl/fft/fft_normalizer.sv rtl/fft/fft_align.sv
     rtl/fft/xy_engine.sv rtl/fft/z_engine.sv"
cd "$ROOT" || exit 1

FAILED=0
SUMMARY=""

note() {
  SUMMARY="$SUMMARY$1
"
}

# ============================================================================
# Steps
# ============================================================================

# Icarus prints a failed RTL assertion and goes on, so every run that must
# pass also counts the error messages in its log
late_errors() {
  awk -f "$ROOT/tests/late_errors.awk" "$1"
}

gen() {
  PYTHONPATH=$ROOT/model python3 tests/fft/gen_vectors.py "$@" >"$OUT/gen.log" 2>&1 || {
    cat "$OUT/gen.log"
    note "FAIL  vector generation: $*"
    FAILED=1
    return 1
  }
}

# build NAME TOP PARAM=VALUE...
build() {
  name=$1
  top=$2
  shift 2
  rm -rf "$OUT/$name.vvp" "$OUT/$name.obj"
  if [ "$SIM" = icarus ]; then
    params=""
    for p in "$@"; do params="$params -P $top.$p"; done
    # shellcheck disable=SC2086
    iverilog -g2012 -o "$OUT/$name.vvp" $params $RTL "tests/fft/$top.sv" \
      >"$OUT/$name.build.log" 2>&1
  else
    params=""
    for p in "$@"; do params="$params -G$p"; done
    # shellcheck disable=SC2086
    verilator --binary --timing -j $JOBS -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      $params -Mdir "$OUT/$name.obj" -o sim $RTL "tests/fft/$top.sv" \
      >"$OUT/$name.build.log" 2>&1
  fi || {
    tail -20 "$OUT/$name.build.log"
    note "FAIL  $name: build"
    FAILED=1
    return 1
  }
}

# simulate NAME VECTORS EXPECT, where EXPECT is pass or fail
simulate() {
  name=$1
  vectors=$2
  expect=$3
  if [ "$SIM" = icarus ]; then
    set -- vvp -n "$OUT/$name.vvp" "+vectors=$vectors"
  else
    set -- "$OUT/$name.obj/sim" "+vectors=$vectors"
  fi
  timeout 600 "$@" >"$OUT/$name.$expect.log" 2>&1
  rc=$?
  line=$(grep -E "^tb_[a-z_]+ (PASS|FAIL)|FATAL|Fatal" "$OUT/$name.$expect.log" | head -1)
  if [ "$expect" = pass ]; then
    errors=$(late_errors "$OUT/$name.$expect.log")
    if [ $rc -eq 0 ] && grep -q "^tb_[a-z_]* PASS" "$OUT/$name.$expect.log" && [ "$errors" -eq 0 ]; then
      note "pass  $name: $line"
    else
      grep -v "^\s*$" "$OUT/$name.$expect.log" | tail -8
      note "FAIL  $name (rc $rc, $errors assertion errors): $line"
      FAILED=1
    fi
  else
    if [ $rc -ne 0 ] && grep -q "tb_[a-z_]* FAIL N" "$OUT/$name.$expect.log"; then
      note "pass  $name on a corrupted vector: failed as it must"
    else
      note "FAIL  $name on a corrupted vector: the testbench did not notice"
      FAILED=1
    fi
  fi
}

# late NAME VECTORS MESSAGE: run with abort a cycle late, which must fail
late() {
  name=$1
  vectors=$2
  message=$3
  if [ "$SIM" = icarus ]; then
    set -- vvp -n "$OUT/$name.vvp"
  else
    set -- "$OUT/$name.obj/sim"
  fi
  timeout 600 "$@" "+vectors=$vectors" +late_abort >"$OUT/$name.late.log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] && grep -q "$message" "$OUT/$name.late.log"; then
    note "pass  $name with abort a cycle late: caught as it must be"
  else
    note "FAIL  $name (rc $rc) with abort a cycle late: not caught"
    FAILED=1
  fi
}

# corrupt NAME VECTORS FILE: run once on a copy with one value changed
corrupt() {
  if [ ! -f "$OUT/$1.vvp" ] && [ ! -x "$OUT/$1.obj/sim" ]; then
    note "FAIL  $1 on a corrupted vector: no simulation to run"
    FAILED=1
    return 1
  fi
  rm -rf "$2.bad"
  cp -r "$2" "$2.bad"
  PYTHONPATH=$ROOT/model python3 tests/fft/gen_vectors.py corrupt --out "$2.bad/$3" || {
    note "FAIL  $1: cannot corrupt $3"
    FAILED=1
    return 1
  }
  simulate "$1" "$2.bad" fail
}

# ============================================================================
# Lint
# ============================================================================

for cfg in "xy_engine -GN=16 -GT=2" "z_engine -GN=16" "xy_engine -GN=64 -GT=4" "z_engine -GN=64"; do
  set -- $cfg
  # shellcheck disable=SC2086
  if verilator --lint-only -Wall --top-module "$@" $RTL >"$OUT/lint.log" 2>&1; then
    note "pass  lint $*"
  else
    grep "^%" "$OUT/lint.log" | head -10
    note "FAIL  lint $*"
    FAILED=1
  fi
done

# ============================================================================
# Reduced size
# ============================================================================

V=$OUT/vectors

for m in 25 18; do
  gen core --n 16 --mul-w $m --count 40 --out "$V/core_16_$m" &&
  for s in 0 1; do
    build "core_16_${m}_s$s" tb_fft_core N=16 MUL_W=$m STALL=$s &&
    simulate "core_16_${m}_s$s" "$V/core_16_$m" pass
  done
done
corrupt core_16_25_s1 "$V/core_16_25" core_out.txt

gen align --count 2000 --out "$V/align" &&
build align tb_fft_align &&
simulate align "$V/align" pass
corrupt align "$V/align" align.txt

# A mask that does not match its shift must be refused by the alignment's
# assertion (the engines register the mask beside the shift). The testbench
# still passes on its own counts, so only the error count fails the run.
if [ -f "$OUT/align.vvp" ] || [ -x "$OUT/align.obj/sim" ]; then
  if [ "$SIM" = icarus ]; then
    set -- vvp -n "$OUT/align.vvp"
  else
    set -- "$OUT/align.obj/sim"
  fi
  timeout 600 "$@" "+vectors=$V/align" +bad_mask >"$OUT/align.bad_mask.log" 2>&1
  if grep -q "mask .* for shift 7, expected" "$OUT/align.bad_mask.log" &&
     [ "$(late_errors "$OUT/align.bad_mask.log")" -gt 0 ]; then
    note "pass  align with a wrong mask for shift 7: refused as it must be, $(late_errors "$OUT/align.bad_mask.log") errors counted"
  else
    note "FAIL  align with a wrong mask for shift 7: not refused"
    FAILED=1
  fi
else
  note "FAIL  align with a wrong mask: no simulation to run"
  FAILED=1
fi

# Widths and delays of the normalizers: the engines' shared ones, the z
# product normalizer (6 at N = 16), and a second bank beyond N as at N = 64
for cfg in "23 0 1" "23 3 1" "37 3 0" "37 6 0" "37 20 0"; do
  set -- $cfg
  gen norm --n 16 --width "$1" --reorder "$3" --count 40 --out "$V/norm_16_$1_r$3" &&
  build "norm_16_$1_d$2_r$3" tb_fft_normalizer N=16 W="$1" READ_DELAY="$2" REORDER="$3" &&
  simulate "norm_16_$1_d$2_r$3" "$V/norm_16_$1_r$3" pass
done
corrupt norm_16_23_d0_r1 "$V/norm_16_23_r1" norm_out.txt
corrupt norm_16_37_d3_r0 "$V/norm_16_37_r0" norm_out.txt

# Blocks one cycle closer than the schedule allows, one bank and two: the
# normalizer's overlap check must stop the run
for cfg in "23 3 1" "37 20 0"; do
  set -- $cfg
  name="norm_16_$1_d$2_r$3_overlap"
  vectors="$V/norm_16_$1_r$3"
  build "$name" tb_fft_normalizer N=16 W="$1" READ_DELAY="$2" REORDER="$3" OVERLAP=1 || continue
  if [ "$SIM" = icarus ]; then
    set -- vvp -n "$OUT/$name.vvp"
  else
    set -- "$OUT/$name.obj/sim"
  fi
  timeout 600 "$@" "+vectors=$vectors" >"$OUT/$name.log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] && grep -q "fft_normalizer: block overlap" "$OUT/$name.log"; then
    note "pass  $name: overlap caught as it must be"
  else
    note "FAIL  $name (rc $rc): overlap not caught"
    FAILED=1
  fi
done

# Normalizer netlists, one bank and two, with Yosys's cell models and the
# project's DP16KD model. The magnitudes are hand-placed carry cells.
CELLS=$(yosys-config --datdir 2>/dev/null)/ecp5
rm -f "$OUT/cell_lib.v"
if [ -f "$CELLS/cells_sim.v" ]; then
  # The library's DP16KD black box gives way to the project's model
  python3 - "$CELLS/cells_sim.v" "$OUT/cell_lib.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\(\*\s*blackbox\s*\*\)\s*module\s+DP16KD\b.*?endmodule", "", text, flags=re.S)
open(sys.argv[2], "w").write(text)
EOF
fi
for cfg in "23 0 1" "37 20 0"; do
  set -- $cfg
  name="norm_16_$1_d$2_r$3_netlist"
  rm -f "$OUT/$name.v" "$OUT/$name.vvp"
  if [ ! -f "$OUT/cell_lib.v" ]; then
    note "FAIL  $name: no Yosys ECP5 cell library"
    FAILED=1
    continue
  fi
  # The netlist keeps no parameters, so the testbench's are declared in it
  # with the values it was built for.
  if TMPDIR=/tmp yosys -q -l "$OUT/$name.yosys.log" -p "read_slang $CELLS/cells_bb.v rtl/fft/fft_pkg.sv \
       rtl/fft/fft_bf2.sv rtl/fft/fft_normalizer.sv --top fft_normalizer -G N=16 -G W=$1 -G TAG_W=8 \
       -G READ_DELAY=$2 -G REORDER=$3; synth_ecp5 -nowidelut -top fft_normalizer; \
       write_verilog -noattr $OUT/$name.v" >/dev/null 2>&1 &&
     sed -i "/^module fft_normalizer(/a\\
  parameter N = 16; parameter W = $1; parameter TAG_W = 8; parameter READ_DELAY = $2; parameter REORDER = $3;" \
       "$OUT/$name.v" &&
     iverilog -g2012 -DNO_INCLUDES -I"$CELLS" -o "$OUT/$name.vvp" -P tb_fft_normalizer.N=16 \
       -P tb_fft_normalizer.W="$1" -P tb_fft_normalizer.READ_DELAY="$2" -P tb_fft_normalizer.REORDER="$3" \
       "$OUT/cell_lib.v" tb/gate/ecp5_block_models.v rtl/fft/fft_pkg.sv "$OUT/$name.v" \
       tests/fft/tb_fft_normalizer.sv >"$OUT/$name.build.log" 2>&1; then
    saved_sim=$SIM
    SIM=icarus
    simulate "$name" "$V/norm_16_$1_r$3" pass
    SIM=$saved_sim
  else
    note "FAIL  $name: netlist synthesis or build"
    FAILED=1
  fi
done
saved_sim=$SIM
SIM=icarus
corrupt norm_16_23_d0_r1_netlist "$V/norm_16_23_r1" norm_out.txt
SIM=$saved_sim

# Butterfly netlists, with Yosys's cell models, against the RTL model. The
# adders are hand-placed carry cells, whose functions only this run checks.
# Icarus runs it whatever SIM says, because unknown values matter here.

# bf2_netlist W D ROTATE: writes one summary line to $OUT/bf2_W_D_ROTATE.result
bf2_netlist() {
  name="bf2_$1_$2_$3"
  result="$OUT/$name.result"
  rm -f "$OUT/$name.v" "$OUT/$name.vvp" "$result"
  if [ ! -f "$CELLS/cells_sim.v" ]; then
    echo "FAIL  $name: no Yosys ECP5 cell library" >"$result"
    return
  fi
  TMPDIR=/tmp yosys -q -l "$OUT/$name.yosys.log" -p "read_slang rtl/fft/fft_delay.sv rtl/fft/fft_bf2.sv \
    --top fft_bf2 -G W=$1 -G D=$2 -G POS_W=6 -G ROTATE=$3; synth_ecp5 -nowidelut -top fft_bf2; \
    rename fft_bf2 fft_bf2_netlist; write_verilog -noattr $OUT/$name.v" >/dev/null 2>&1 &&
  iverilog -g2012 -DNO_INCLUDES -I"$CELLS" -o "$OUT/$name.vvp" -P tb_fft_bf2.W="$1" -P tb_fft_bf2.D="$2" \
    -P tb_fft_bf2.ROTATE="$3" "$CELLS/cells_sim.v" "$OUT/$name.v" rtl/fft/fft_delay.sv rtl/fft/fft_bf2.sv \
    tests/fft/tb_fft_bf2.sv >"$OUT/$name.build.log" 2>&1 || {
    echo "FAIL  $name: netlist synthesis or build" >"$result"
    return
  }
  timeout 600 vvp -n "$OUT/$name.vvp" >"$OUT/$name.log" 2>&1
  rc=$?
  if [ $rc -eq 0 ] && grep -q "^tb_fft_bf2 PASS" "$OUT/$name.log" && [ "$(late_errors "$OUT/$name.log")" -eq 0 ]; then
    echo "pass  $name netlist: $(grep "^tb_fft_bf2 PASS" "$OUT/$name.log")" >"$result"
  else
    echo "FAIL  $name netlist (rc $rc): $(grep -m1 "FAIL" "$OUT/$name.log")" >"$result"
  fi
}

BF2_CONFIGS="18_4_0 21_4_0 22_2_1 25_1_1"
running=0
for cfg in $BF2_CONFIGS; do
  # shellcheck disable=SC2046
  bf2_netlist $(echo "$cfg" | tr _ " ") &
  running=$((running + 1))
  if [ $running -ge $JOBS ]; then
    wait
    running=0
  fi
done
wait
for cfg in $BF2_CONFIGS; do
  line=$(cat "$OUT/bf2_$cfg.result" 2>/dev/null) || line="FAIL  bf2_$cfg netlist: no result"
  note "$line"
  case $line in pass*) ;; *) FAILED=1 ;; esac
done

# One netlist run with a planted difference in the expected value
name=bf2_25_1_1
if iverilog -g2012 -DNO_INCLUDES -I"$CELLS" -o "$OUT/$name.plant.vvp" -P tb_fft_bf2.W=25 -P tb_fft_bf2.D=1 \
     -P tb_fft_bf2.ROTATE=1 -P tb_fft_bf2.PLANT=1 "$CELLS/cells_sim.v" "$OUT/$name.v" rtl/fft/fft_delay.sv \
     rtl/fft/fft_bf2.sv tests/fft/tb_fft_bf2.sv >"$OUT/$name.plant.build.log" 2>&1 &&
   ! timeout 600 vvp -n "$OUT/$name.plant.vvp" >"$OUT/$name.plant.log" 2>&1 &&
   grep -q "tb_fft_bf2 FAIL N" "$OUT/$name.plant.log"; then
  note "pass  $name netlist with a planted difference: failed as it must"
else
  note "FAIL  $name netlist with a planted difference: not caught"
  FAILED=1
fi

gen xy --n 16 --node 1 --plane 2 --set random --seed 1 --out "$V/xy_16_random" &&
gen xy --n 16 --node 3 --plane 0 --set clustered --seed 4 --out "$V/xy_16_clustered" &&
build xy_16 tb_xy_engine N=16 T=2 ABORT=1 &&
simulate xy_16 "$V/xy_16_random" pass &&
simulate xy_16 "$V/xy_16_clustered" pass
corrupt xy_16 "$V/xy_16_random" forward.txt
late xy_16 "$V/xy_16_random" "bank write two cycles after abort"
corrupt xy_16 "$V/xy_16_random" potential.txt

# Directed charge cases at the exponent limits: 127 reached without a flag,
# 128 flagged on every line the model flags, and the count seen to fail
for c in high_limit high_over; do
  gen xy --n 16 --case tests/cases/exponent/$c.case --out "$V/xy_16_$c" &&
  simulate xy_16 "$V/xy_16_$c" pass
done
corrupt xy_16 "$V/xy_16_high_over" exp_errors.txt

gen z --n 16 --seed 2 --out "$V/z_16" &&
for s in 0 1; do
  build "z_16_s$s" tb_z_engine N=16 STALL=$s ABORT=1 &&
  simulate "z_16_s$s" "$V/z_16" pass
done
corrupt z_16_s1 "$V/z_16" z_out.txt
late z_16_s0 "$V/z_16" "out_valid two cycles after abort"

# Directed charge cases at the lower limit: -128 reached without a flag, and
# -129 flagged on its column only
for c in low_limit low_over; do
  gen z --n 16 --seed 2 --case tests/cases/exponent/$c.case --out "$V/z_16_$c" &&
  simulate z_16_s1 "$V/z_16_$c" pass
done
corrupt z_16_s1 "$V/z_16_low_over" columns.txt

# Line exponents near the upper limit: at 120 one column's own exponent
# leaves the range, at 126 the forward sums of all four columns do
for e in 120 126; do
  gen z --n 16 --seed 2 --high-lines $e --out "$V/z_16_high_$e" &&
  simulate z_16_s1 "$V/z_16_high_$e" pass
done

# ============================================================================
# Kept copies in the node core netlist
# ============================================================================

# Each engine must take abort, fwd_start, line_ready and col_start from
# flip-flops of its own, which opt_merge folds together unless they are kept.
# The case with keep on the signals alone must fail.
CORE_RTL=$(echo $RTL rtl/core/core_pkg.sv $(ls rtl/core/*.sv | grep -v '_pkg.sv$'))
if TMPDIR=/tmp yosys -q -l "$OUT/copies.yosys.log" -p "read_slang $CELLS/cells_bb.v $CORE_RTL \
     --top node_core -G N=16 -G T=2; synth_ecp5 -nowidelut -top node_core -json $OUT/copies.json" \
     >/dev/null 2>&1; then
  if python3 tests/fft/check_copies.py "$OUT/copies.json" --top node_core \
       --expect 'xy\[\d\]\.abort_copy=4' --expect 'xy\[\d\]\.fwd_start_copy=4' \
       --expect 'z\[\d\]\.abort_copy=4' \
       --expect 'xy\[\d\]\.engine\.abort_(core|read|pass)=12' \
       --expect 'xy\[\d\]\.engine\.fwd_start_q=4' --expect 'xy\[\d\]\.engine\.line_ready_q=4' \
       --expect 'z\[\d\]\.engine\.abort_(read|core|product|buffer)=16' \
       --expect 'z\[\d\]\.engine\.col_start_q=4' >"$OUT/copies.log" 2>&1; then
    note "pass  kept copies: $(grep -c '^ok' "$OUT/copies.log") groups, each engine with its own registers"
  else
    cat "$OUT/copies.log"
    note "FAIL  kept copies in the node core netlist"
    FAILED=1
  fi
else
  note "FAIL  kept copies: node core synthesis"
  FAILED=1
fi
if TMPDIR=/tmp yosys -q -p "read_slang tests/fft/copies_case.sv --top merged_copies; \
     synth_ecp5 -nowidelut -top merged_copies -json $OUT/merged_copies.json" >/dev/null 2>&1 &&
   ! python3 tests/fft/check_copies.py "$OUT/merged_copies.json" --top merged_copies \
       --expect 'copy\[\d\]\.abort_copy=4' >"$OUT/merged_copies.log" 2>&1 &&
   grep -q "^FAIL copy" "$OUT/merged_copies.log"; then
  note "pass  kept copies on merged registers: failed as it must"
else
  note "FAIL  kept copies on merged registers: not caught"
  FAILED=1
fi

# ============================================================================
# Full size
# ============================================================================

if [ "$SCOPE" = full ]; then
  for m in 25 18; do
    gen core --n 64 --mul-w $m --count 40 --out "$V/core_64_$m" &&
    for s in 0 1; do
      build "core_64_${m}_s$s" tb_fft_core N=64 MUL_W=$m STALL=$s &&
      simulate "core_64_${m}_s$s" "$V/core_64_$m" pass
    done
  done
  for cfg in "26 0 1" "26 47 1" "37 48 0" "37 95 0"; do
    set -- $cfg
    gen norm --n 64 --width "$1" --reorder "$3" --count 40 --out "$V/norm_64_$1_r$3" &&
    build "norm_64_$1_d$2_r$3" tb_fft_normalizer N=64 W="$1" READ_DELAY="$2" REORDER="$3" &&
    simulate "norm_64_$1_d$2_r$3" "$V/norm_64_$1_r$3" pass
  done
  gen xy --n 64 --node 6 --plane 1 --set random --seed 1 --out "$V/xy_64_random" &&
  gen xy --n 64 --node 9 --plane 3 --set clustered --seed 3 --out "$V/xy_64_clustered" &&
  build xy_64 tb_xy_engine N=64 T=4 ABORT=1 &&
  simulate xy_64 "$V/xy_64_random" pass &&
  simulate xy_64 "$V/xy_64_clustered" pass
  gen z --n 64 --seed 2 --out "$V/z_64" &&
  for s in 0 1; do
    build "z_64_s$s" tb_z_engine N=64 STALL=$s ABORT=1 &&
    simulate "z_64_s$s" "$V/z_64" pass
  done
fi

# ============================================================================
# Summary
# ============================================================================

printf "%s" "$SUMMARY"
if [ $FAILED -ne 0 ]; then
  echo "fft tests ($SCOPE, $SIM): FAILED"
  exit 1
fi
echo "fft tests ($SCOPE, $SIM): all passed"
