#!/usr/bin/env bash
# ============================================================================
# run.sh  Full-size z engine and node core netlists against the model
# ============================================================================
#
# Usage: tests/gate/run.sh [z|node]...
#   z     z engine at N = 64, tb_z_engine with stalls and an abort (Icarus)
#   node  node core at N = 64, T = 4 with its engines, tb_node on node 5
#         through one timestep (Verilator)
#   Both by default. Each netlist is also run once on a bad input and must
#   fail there. JOBS sets the threads of the Verilator build (default 2).

set -u
cd "$(dirname "$0")/../.."
ROOT=$PWD
OUT=$ROOT/build/gate
JOBS=${JOBS:-2}
export TMPDIR=/tmp

PARTS=${*:-z node}
for part in $PARTS; do
    case $part in
        z|node) ;;
        *) echo "gate: unknown part $part" >&2; exit 2 ;;
    esac
done

for tool in yosys yosys-config iverilog vvp verilator python3 stdbuf; do
    command -v $tool > /dev/null || { echo "gate: FAIL $tool not found"; exit 1; }
done

# Packages first, then every other file of each folder
FFT="rtl/fft/fft_pkg.sv $(find rtl/fft -name '*.sv' ! -name '*_pkg.sv' | sort)"
CORE="rtl/core/core_pkg.sv $(find rtl/core -name '*.sv' ! -name '*_pkg.sv' | sort)"
BLACKBOXES=$(yosys-config --datdir)/ecp5/cells_bb.v
CELLS=$(yosys-config --datdir)/lattice
[ -f "$CELLS/cells_sim_ecp5.v" ] || { echo "gate: FAIL no cells_sim_ecp5.v under $CELLS"; exit 1; }
mkdir -p "$OUT"

FAILED=0
SUMMARY=""

note() {
    SUMMARY="$SUMMARY$1
"
}

# ============================================================================
# Cell library
# ============================================================================

# Yosys's library declares DP16KD as a black box and has no MULT18X18D, so
# the project's models stand in for both. NO_INCLUDES keeps the flip-flop and
# I/O cells from being read twice.
python3 - "$CELLS/cells_sim_ecp5.v" "$OUT/cells_sim_ecp5.v" <<'EOF' || exit 1
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\(\*\s*blackbox\s*\*\)\s*module\s+DP16KD\b.*?endmodule", "", text, flags=re.S)
if count != 1:
    print("gate: FAIL expected one DP16KD black box in " + sys.argv[1])
    sys.exit(1)
if re.search(r"^\s*module\s+MULT18X18D\b", text, flags=re.M):
    print("gate: FAIL the cell library now models MULT18X18D itself")
    sys.exit(1)
open(sys.argv[2], "w").write(text)
EOF
LIBRARY="-DNO_INCLUDES -I$CELLS $OUT/cells_sim_ecp5.v $CELLS/cells_ff.vh $CELLS/cells_io.vh
         tb/gate/ecp5_block_models.v"

# ============================================================================
# Steps
# ============================================================================

# synthesize NAME TOP STATES PARAMS...: netlist with the full-chip settings.
# The synthesized parameters are declared again, so that the testbench's
# overrides of the same values are accepted. STATES names the state
# registers that the testbench reads (or -), and where yosys recoded one, the
# old encoding is decoded from the new one as the synthesis log lists it.
synthesize() {
    local name=$1 top=$2 states=$3
    shift 3
    local params="" declared=""
    for p in "$@"; do
        params="$params -G $p"
        declared="$declared  parameter ${p%%=*} = ${p#*=};\n"
    done
    rm -f "$OUT/$name.v"
    # Yosys takes a line break as the end of a command, so the lists are joined
    local sources
    sources=$(echo $FFT $CORE)
    # shellcheck disable=SC2086
    if ! yosys -q -l "$OUT/$name.yosys.log" -p "read_slang $BLACKBOXES $sources --top $top $params; \
            synth_ecp5 -nowidelut -cmp2softlogic -top $top -run :map_gates; \
            techmap -map +/techmap.v -map flow/carry_map.v; opt -fast; \
            synth_ecp5 -nowidelut -cmp2softlogic -top $top -run map_ffs: ; tee -q -o $OUT/$name.stat.txt stat; \
            write_verilog -noattr $OUT/$name.netlist.v" > /dev/null 2>&1; then
        tail -5 "$OUT/$name.yosys.log"
        note "FAIL  $name: synthesis"
        FAILED=1
        return 1
    fi
    python3 - "$OUT/$name.netlist.v" "$OUT/$name.v" "$OUT/$name.yosys.log" "$top" "$states" "$declared" \
            <<'EOF' || { note "FAIL  $name: netlist"; FAILED=1; return 1; }
import re, sys
source, target, log, top, states, declared = sys.argv[1:]
text = open(source).read()
header = re.search(r"^module %s\(.*?\);\n" % re.escape(top), text, flags=re.S | re.M)
if not header:
    print("gate: FAIL no module %s in %s" % (top, source))
    sys.exit(1)
decoders = ""
for state in states.split(",") if states != "-" else []:
    block = re.search(r"Recoding FSM `\$fsm\$\\%s\$\d+' from module `\\%s'.*?\n((?:  .*\n)+)"
                      % (re.escape(state), re.escape(top)), open(log).read())
    if not block:
        continue
    codes = re.findall(r"^  ([01]+) -> ([01-]+)$", block.group(1), flags=re.M)
    if not codes:
        print("gate: FAIL no state codes for %s in %s" % (state, log))
        sys.exit(1)
    recoded = state + "_recoded"
    pattern = r"(?<![\w$\\.])%s(?![\w$])" % re.escape(state)
    if re.search(r"(?<![\w$\\.])%s(?![\w$])" % re.escape(recoded), text) or not re.search(pattern, text):
        print("gate: FAIL cannot rename %s in %s" % (state, source))
        sys.exit(1)
    text = re.sub(pattern, recoded, text)
    old_width, new_width = len(codes[0][0]), len(codes[0][1])
    terms = []
    for old, new in codes:
        match = " && ".join("%s[%d] == 1'b%s" % (recoded, new_width - 1 - i, bit)
                            for i, bit in enumerate(new) if bit != "-")
        terms.append("(%s) ? %d'b%s" % (match, old_width, old))
    decoders += "  wire [%d:0] %s = %s : %d'bx;\n" % (old_width - 1, state, " : ".join(terms), old_width)
end = text.index("\nendmodule", header.end()) + 1
text = text[:header.end()] + declared.replace("\\n", "\n") + text[header.end():end] + decoders + text[end:]
open(target, "w").write(text)
EOF
}

# check NAME LOG EXPECT PATTERN RC: EXPECT is pass or fail, RC the exit code
check() {
    local name=$1 log=$2 expect=$3 pattern=$4 rc=$5
    if [ "$expect" = pass ]; then
        if [ "$rc" -eq 0 ] && grep -q -E "$pattern" "$log"; then
            note "pass  $name: $(grep -E "$pattern" "$log" | head -1)"
        else
            grep -E "FAIL|ERROR|rror" "$log" | head -8
            note "FAIL  $name (rc $rc), see $log"
            FAILED=1
        fi
    else
        if [ "$rc" -ne 0 ] && grep -q -E "$pattern" "$log"; then
            note "pass  $name: failed as it must"
        else
            note "FAIL  $name: the bad input was not caught, see $log"
            FAILED=1
        fi
    fi
}

# ============================================================================
# z engine
# ============================================================================

if [[ " $PARTS " == *" z "* ]] && synthesize z_engine_64 z_engine - N=64 MUL_W=25; then
    vectors=$OUT/z_engine_64.vectors
    rm -rf "$vectors" "$vectors.bad"
    if PYTHONPATH=model python3 tests/fft/gen_vectors.py z --n 64 --seed 2 --out "$vectors" \
            > "$OUT/z_engine_64.gen.log" 2>&1 &&
       cp -r "$vectors" "$vectors.bad" &&
       PYTHONPATH=model python3 tests/fft/gen_vectors.py corrupt --out "$vectors.bad/z_out.txt" \
            >> "$OUT/z_engine_64.gen.log" 2>&1; then
        rm -f "$OUT/z_engine_64.vvp"
        # shellcheck disable=SC2086
        if iverilog -g2012 -o "$OUT/z_engine_64.vvp" -s tb_z_engine -P tb_z_engine.N=64 \
                -P tb_z_engine.STALL=1 -P tb_z_engine.ABORT=1 $LIBRARY "$OUT/z_engine_64.v" \
                tests/fft/tb_z_engine.sv > "$OUT/z_engine_64.build.log" 2>&1; then
            timeout 1800 vvp -n "$OUT/z_engine_64.vvp" +vectors="$vectors" > "$OUT/z_engine_64.run.log" 2>&1
            check "z engine netlist" "$OUT/z_engine_64.run.log" pass "^tb_z_engine PASS" $?
            timeout 1800 vvp -n "$OUT/z_engine_64.vvp" +vectors="$vectors.bad" > "$OUT/z_engine_64.bad.log" 2>&1
            check "z engine netlist on a corrupted z_out.txt" "$OUT/z_engine_64.bad.log" fail "tb_z_engine FAIL" $?
        else
            tail -5 "$OUT/z_engine_64.build.log"
            note "FAIL  z engine netlist: build"
            FAILED=1
        fi
    else
        note "FAIL  z engine vectors, see $OUT/z_engine_64.gen.log"
        FAILED=1
    fi
fi

# ============================================================================
# Node core
# ============================================================================

# The bad run clears bit 18 of every influence entry
if [[ " $PARTS " == *" node "* ]] && synthesize node_core_64 node_core sequence_state N=64 T=4; then
    vectors=$OUT/node_core_64.vectors
    rm -rf "$vectors"
    if PYTHONPATH=model python3 -m gorget.vectors --machine full --seed 5 --set random --timesteps 1 \
            --out "$vectors" > "$OUT/node_core_64.gen.log" 2>&1; then
        rm -f "$OUT/node_core_64.obj/tb"
        # shellcheck disable=SC2086
        if verilator --binary --timing -j $JOBS -Wno-fatal -Wno-lint -Wno-style --unroll-count 1 \
                --timescale 1ns/1ps -MAKEFLAGS OPT_FAST=-O1 --top-module tb_node -GN=64 -GT=4 \
                --Mdir "$OUT/node_core_64.obj" -o tb tb/common/vector_file.sv $LIBRARY \
                "$OUT/node_core_64.v" tests/core/tb_node.sv > "$OUT/node_core_64.build.log" 2>&1; then
            # Both runs at once, with the output unbuffered so that a time-out
            # leaves the log of the cycles run
            stdbuf -oL timeout 3600 "$OUT/node_core_64.obj/tb" +vectors="$vectors" +node=5 \
                > "$OUT/node_core_64.run.log" 2>&1 &
            good=$!
            stdbuf -oL timeout 3600 "$OUT/node_core_64.obj/tb" +vectors="$vectors" +node=5 +narrow_table \
                > "$OUT/node_core_64.bad.log" 2>&1 &
            bad=$!
            wait $good
            check "node core netlist, node 5" "$OUT/node_core_64.run.log" pass "^PASS node 5" $?
            wait $bad
            check "node core netlist with an 18-bit table" "$OUT/node_core_64.bad.log" fail "FAIL" $?
        else
            grep -E "%Error" "$OUT/node_core_64.build.log" | head -8
            note "FAIL  node core netlist: build"
            FAILED=1
        fi
    else
        note "FAIL  node core vectors, see $OUT/node_core_64.gen.log"
        FAILED=1
    fi
fi

# ============================================================================
# Summary
# ============================================================================

printf "%s" "$SUMMARY"
if [ $FAILED -ne 0 ]; then
    echo "gate units: FAILED"
    exit 1
fi
echo "gate units: all passed"
