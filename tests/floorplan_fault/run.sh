#!/usr/bin/env bash
# Floorplan check against a deliberately turned macro and a crowded start
set -u

good=${1:?usage: run.sh PLACED.odb [WORK_DIR]}
work=${2:-build/flow/floorplan_fault}
mkdir -p "$work"

echo "== check on the placed database"
openroad -exit -no_init -no_splash -python scripts/check_floorplan.py "$good" | tee "$work/good.log"
good_status=${PIPESTATUS[0]}

echo "== turn S1 so that its pins face the die edge"
openroad -exit -no_init -no_splash -python tests/floorplan_fault/turn_macro.py "$good" "$work/turned.odb" || exit 1

echo "== check on the turned copy"
openroad -exit -no_init -no_splash -python scripts/check_floorplan.py "$work/turned.odb" | tee "$work/turned.log"
turned_status=${PIPESTATUS[0]}

echo "== add cells to the starting database"
openroad -exit -no_init -no_splash -python tests/floorplan_fault/crowd_core.py "$good" "$work/crowded.odb" || exit 1

echo "== check the placed database against the crowded start"
openroad -exit -no_init -no_splash -python scripts/check_floorplan.py "$good" "$work/crowded.odb" | tee "$work/crowded.log"
crowded_status=${PIPESTATUS[0]}

# The turned copy must fail on S1's orientation and the clearance in front of its pins
fail=0
if [ "$good_status" -ne 0 ]; then
    echo "FAIL  the placed database does not pass the check"
    fail=1
fi
if [ "$turned_status" -eq 0 ]; then
    echo "FAIL  the turned copy passes the check"
    fail=1
fi
for line in "FAIL  macro S1: .*pins face south, planned north" "FAIL  clearance S1:"; do
    if ! grep -q "^$line" "$work/turned.log"; then
        echo "FAIL  the turned copy does not report: $line"
        fail=1
    fi
done
if [ "$crowded_status" -eq 0 ] || ! grep -q "^FAIL  utilization: start" "$work/crowded.log"; then
    echo "FAIL  the crowded start passes the utilization check"
    fail=1
fi
[ "$fail" -eq 0 ] && echo "PASS  the check passes the placed database and catches the turned macro and the crowded start"
exit $fail
