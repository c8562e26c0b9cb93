#!/usr/bin/env bash
# Pin-order tables against a moved pin and a missing port
set -u

good=${1:?usage: run.sh ROUTED.odb [WORK_DIR]}
work=${2:-build/pin_table_fault}
mkdir -p "$work"
table() { openroad -exit -no_init -no_splash -python scripts/pin_table.py "$@"; }

echo "== tables of the routed database"
table "$good" "$work/good.rst" | tee "$work/good.log"
good_status=${PIPESTATUS[0]}

echo "== move sc_tvalid 5 um off the notch edge"
openroad -exit -no_init -no_splash -python tests/pin_table_fault/move_pin.py "$good" "$work/moved.odb" sc_tvalid 5 || exit 1

echo "== tables of the moved copy"
rm -f "$work/moved.rst"
table "$work/moved.odb" "$work/moved.rst" | tee "$work/moved.log"
moved_status=${PIPESTATUS[0]}

echo "== add a tenth scan input to a copy of the interface"
sed '/``scan_in``/{n;n;s/- 9$/- 10/}' doc/interface.rst > "$work/interface.rst"
cmp -s doc/interface.rst "$work/interface.rst" && { echo "FAIL  could not widen scan_in in the copy"; exit 1; }

echo "== tables against the widened interface"
rm -f "$work/missing.rst"
table "$good" "$work/missing.rst" --interface "$work/interface.rst" | tee "$work/missing.log"
missing_status=${PIPESTATUS[0]}

# Check each run's verdict and the miss it names
fail=0
expect() {
    local log=$1 line=$2
    grep -q -- "$line" "$log" || { echo "FAIL  $log does not report: $line"; fail=1; }
}
[ "$good_status" -eq 0 ] || { echo "FAIL  the routed database does not pass"; fail=1; }
[ -s "$work/good.rst" ] || { echo "FAIL  no tables written for the routed database"; fail=1; }
[ "$moved_status" -ne 0 ] || { echo "FAIL  the moved copy passes"; fail=1; }
[ ! -e "$work/moved.rst" ] || { echo "FAIL  tables written for the moved copy"; fail=1; }
expect "$work/moved.log" "^FAIL  sc_tvalid is off the notch's vertical edge"
[ "$missing_status" -ne 0 ] || { echo "FAIL  the widened interface passes"; fail=1; }
expect "$work/missing.log" "^FAIL  scan_in\[9\] of the interface has no pin"
[ "$fail" -eq 0 ] && echo "PASS  the tables pass the routed database and catch the moved pin and the missing port"
exit $fail
