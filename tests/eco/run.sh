#!/bin/bash
# Test of the routed ECO's repair loop (repair_routed, run_eco_round and
# flow/common/eco_round.tcl) on the kit's example design gcd, routed by the flow scripts in
# $FLOW_HOME: the loop must end with no router violation and no marker on the nets that it
# routed, and a round must fail on a net that is not in its database.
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
[ $status = 0 ] && echo "ECO LOOP TEST PASS" || echo "ECO LOOP TEST FAIL"
exit $status
