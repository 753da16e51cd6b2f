#!/bin/bash
# Test of the routed ECO's repair loop (repair_routed, run_eco_round and
# flow/common/eco_round.tcl) and of its guided route (repair_routed_guided,
# flow/common/eco_guided.tcl) on the kit's example design gcd, routed by the flow scripts in
# $FLOW_HOME: the loop must end with no router violation and no marker on the nets that it
# routed, and a round must fail on a net that is not in its database; the guided route must
# leave no router violation, keep an unchanged net's guides, and fail on a net without
# guides.
# Usage: tests/eco/run.sh [work folder], by default build/eco_test
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mkdir -p "${1:-$repo/build/eco_test}" && cd "${1:-$repo/build/eco_test}" && pwd)
results=$work/gcd/results/asap7/gcd/base

if [ ! -s "$results/5_2_route.odb" ]; then
    make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" \
        WORK_HOME="$work/gcd" NUM_CORES=2 route > "$work/gcd.log" 2>&1 \
        || { tail -20 "$work/gcd.log"; exit 1; }
fi

# The loop's scripts read flow/DESIGN/ from the working folder
rm -rf "$work/run"
mkdir -p "$work/run/flow" "$work/run/build/gcd/eco_test"
cp -r "$repo/tests/eco/flow/gcd" "$work/run/flow/gcd"
ln -s "$repo/flow/common" "$work/run/flow/common"
cd "$work/run"
GCD_DB=$results/5_2_route.odb GCD_SDC=$results/5_route.sdc \
    openroad -no_init -exit -threads 2 "$repo/tests/eco/driver.tcl" > driver.log 2>&1 \
    || { tail -20 driver.log; echo "FAIL: the driver stopped"; exit 1; }
grep -E '^(eco|test):' driver.log

status=0
grep -qE '^eco: route 1, ' driver.log \
    || { echo "FAIL: the check found no marker to route again, so the route rounds were not run"; status=1; }
grep -qE '^test: repair_routed returned [0-9]+ 0 0$' driver.log \
    || { echo "FAIL: the loop left router violations or markers on its nets"; status=1; }
grep -qE '^test: route round 9 on [0-9]+ nets: 0$' driver.log \
    || { echo "FAIL: the route round on its own"; status=1; }
grep -qE '^test: check round 10: [0-9]+ markers$' driver.log \
    || { echo "FAIL: the check round on its own"; status=1; }

# Bad input: a net that the database does not hold
printf 'no_such_net\n' > bad.nets
if ECO_DESIGN=gcd ECO_STAGE=eco_test ECO_ACTION=check ECO_ROUND=1 \
        ECO_INPUT=build/gcd/eco_test/eco_test.odb ECO_PREFIX=$PWD/bad \
        openroad -no_init -exit -threads 2 flow/common/eco_round.tcl > bad.log 2>&1; then
    echo "FAIL: a round passed on a net not in its database"; status=1
elif ! grep -q 'no net no_such_net' bad.log; then
    echo "FAIL: a round failed on a bad net list, but not for it"; status=1
fi
# The guided route (flow/common/eco_guided.tcl): the repair must leave no router violation,
# and an unchanged net must keep its guides
cp -r "$repo/tests/eco/guided.tcl" "$repo/tests/eco/guided_check.tcl" .
GCD_DB=$results/5_2_route.odb GCD_SDC=$results/5_route.sdc \
    openroad -no_init -exit -threads 2 guided.tcl > guided.log 2>&1 \
    || { tail -20 guided.log; echo "FAIL: the guided driver stopped"; status=1; }
grep -E '^test:' guided.log || true
grep -qE '^test: repair_routed_guided returned [0-9]+ 0$' guided.log \
    || { echo "FAIL: the guided route left router violations"; status=1; }
openroad -no_init -exit -threads 1 guided_check.tcl > guided_check.log 2>&1 \
    || { tail -20 guided_check.log; echo "FAIL: the guided check stopped"; status=1; }
grep -E '^test:' guided_check.log || true
grep -qE '^test: guides of .* kept: 1$' guided_check.log \
    || { echo "FAIL: an unchanged net lost its guides"; status=1; }

# Bad input: a database with a signal net that has no guides
cat > strip.tcl <<'TCL'
read_db build/gcd/guided_test/edited.odb
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [llength [$net getGuides]]} { $net clearGuides; break }
}
write_db build/gcd/guided_test/unguided.odb
TCL
openroad -no_init -exit -threads 1 strip.tcl > strip.log 2>&1 || { tail -5 strip.log; status=1; }
if ECO_DESIGN=gcd ECO_STAGE=guided_test ECO_INPUT=build/gcd/guided_test/unguided.odb \
        ECO_PREFIX=$PWD/bad_guided openroad -no_init -exit -threads 2 flow/common/eco_guided_route.tcl \
        > bad_guided.log 2>&1; then
    echo "FAIL: the guided route passed with a net that has no guides"; status=1
elif ! grep -q 'signal nets have no guides' bad_guided.log; then
    echo "FAIL: the guided route failed on a net without guides, but not for it"; status=1
fi

[ $status = 0 ] && echo "ECO LOOP TEST PASS" || echo "ECO LOOP TEST FAIL"
exit $status
