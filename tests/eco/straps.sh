#!/bin/bash
# Test of the slices' strap move (flow/nlc/slice_straps.tcl) on the routed top before its
# patch (build/nlc/eco_swap/eco_swap.odb, which make builds): every slice must have 37 VDD
# straps moved and 37 VSS straps moved with one removed, both grids must stay connected and no
# moved strap may come near a signal on M7; the clearance check must find the wire under a
# strap of the first move (top run 32, a short in sign-off's lvs); on a grid whose VSS straps over
# one slice have lost their vias to M8, the move must fail on the grid's connectivity.
# Usage: tests/eco/straps.sh [work folder], by default build/straps_test
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mkdir -p "${1:-$repo/build/straps_test}" && cd "${1:-$repo/build/straps_test}" && pwd)
db=$repo/build/nlc/eco_swap/eco_swap.odb
[ -s "$db" ] || { echo "FAIL: no routed top at $db (make it first)"; exit 1; }
cd "$repo"
status=0
TOP_DB=$db openroad -no_init -exit -threads 2 tests/eco/straps.tcl > "$work/good.log" 2>&1 \
    || { tail -20 "$work/good.log"; echo "FAIL: the move stopped on the routed top"; status=1; }
grep -E '^test:' "$work/good.log" || true
[ "$(grep -cE '^test: u_slice_[0-7] VDD 37 0$' "$work/good.log")" = 8 ] \
    || { echo "FAIL: not 37 VDD straps moved on each of the eight slices"; status=1; }
[ "$(grep -cE '^test: u_slice_[0-7] VSS 37 1$' "$work/good.log")" = 8 ] \
    || { echo "FAIL: not 37 VSS straps moved and one removed on each of the eight slices"; status=1; }
grep -qE '^test: clearance check near the strap of top run 32.s short: [1-9][0-9]* shapes$' "$work/good.log" \
    || { echo "FAIL: the clearance check did not find the wire under the strap of top run 32's short"; status=1; }
# Bad input: the VSS straps over u_slice_0 without their vias to M8
if BREAK=1 TOP_DB=$db openroad -no_init -exit -threads 2 tests/eco/straps.tcl > "$work/bad.log" 2>&1; then
    echo "FAIL: the move passed on a grid whose straps over a slice reach no M8 strap"; status=1
elif ! grep -q 'PSM-0069' "$work/bad.log"; then
    tail -5 "$work/bad.log"; echo "FAIL: the move failed on a broken grid, but not on its connectivity"; status=1
fi
[ $status = 0 ] && echo "PASS: slice strap move"
exit $status
