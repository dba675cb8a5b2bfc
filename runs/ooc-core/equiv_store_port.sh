#!/usr/bin/env bash
# Proves with yosys (equiv_make, equiv_simple, equiv_induct) that
# rtl/core/store_port.sv of this tree equals the store port of an earlier
# commit, for both parameter sets of core_stores (column port: L = 4 with
# LOCAL_OWN_BANK; plane port: L = 2), and that a planted change of the
# readers' flag fails the proof.
# Usage: runs/ooc-core/equiv_store_port.sh [commit]   (default 7a711f9)
set -euo pipefail
cd "$(dirname "$0")/../.."
old=${1:-7a711f9}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show "$old:rtl/core/store_port.sv" | sed 's/^module store_port /module store_port_old /' > "$work/old.sv"
grep -q "^module store_port_old " "$work/old.sv" || { echo "FAIL: no store_port in $old"; exit 1; }
sed 's/writer_second_next\[b\] | ~writer_pick\[b\] & writer_first_next\[b\]/writer_second_next[b] | writer_first_next[b]/' \
    rtl/core/store_port.sv > "$work/planted.sv"
cmp -s rtl/core/store_port.sv "$work/planted.sv" && { echo "FAIL: the planted change did not apply"; exit 1; }

prove() {   # prove <new file> <parameters> <log>
    cat > "$work/eq.ys" <<YS
read_slang rtl/core/lrg_arbiter.sv rtl/core/lrs_arbiter.sv rtl/core/request_pair.sv $1 $work/old.sv --top store_port --top store_port_old $2 -D SYNTHESIS
proc; opt_clean
rename store_port gold_new
rename store_port_old gold_old
async2sync
equiv_make gold_old gold_new equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
YS
    timeout 30m yosys -q -l "$3" "$work/eq.ys" > /dev/null 2>&1
}

status=0
for params in "-G LOCAL_OWN_BANK=1" "-G L=2"; do
    if prove rtl/core/store_port.sv "$params" "$work/eq.log" && grep -q "Equivalence successfully proven" "$work/eq.log"; then
        echo "PASS  store_port equals $old's, $params: $(grep -o '[0-9]* are proven' "$work/eq.log")"
    else
        echo "FAIL  store_port differs from $old's or the proof did not finish, $params"; status=1
    fi
done
if prove "$work/planted.sv" "-G LOCAL_OWN_BANK=1" "$work/bad.log"; then
    echo "FAIL  the planted change of the readers' flag was proven equal"; status=1
elif grep -q "unproven \$equiv cells" "$work/bad.log"; then
    echo "PASS  the planted change of the readers' flag fails the proof"
else
    echo "FAIL  the planted proof ended without a result"; status=1
fi
exit $status
