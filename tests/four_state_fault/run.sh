#!/usr/bin/env bash
# Four-state check against a flop that has lost its reset
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/ihp-sg13g2/mer_analyzer/base/6_final.odb}
work=${2:-build/four_state/fault}
port=res_tvalid
mkdir -p "$work"

echo "== four-state run on the netlist of $odb"
scripts/four_state.sh --odb "$odb" --build "$work/good" | tee "$work/good.log"
good_status=${PIPESTATUS[0]}
if [ ! -s "$work/good/mer_analyzer.v" ]; then
    echo "FAIL  no netlist was written from $odb"
    exit 1
fi

echo "== tie the reset of the flop behind $port high"
python3 tests/four_state_fault/unreset_flop.py "$work/good/mer_analyzer.v" "$port" "$work/unreset.v" || exit 1

echo "== four-state run on the edited copy"
scripts/four_state.sh --netlist "$work/unreset.v" --build "$work/unreset" | tee "$work/unreset.log"
unreset_status=${PIPESTATUS[0]}

# The good netlist may fail on other outputs, so compare the one that was edited
fail=0
if ! grep -q -E "^$port[[:space:]].* PASS$" "$work/good.log"; then
    echo "FAIL  $port is not clean on the netlist of $odb (exit $good_status), so the edit proves nothing"
    fail=1
fi
if [ "$unreset_status" -eq 0 ]; then
    echo "FAIL  the edited copy passes the four-state run"
    fail=1
fi
if ! grep -q -E "^$port[[:space:]].* FAIL \(first at" "$work/unreset.log"; then
    echo "FAIL  the edited copy does not report $port as unknown"
    fail=1
fi
[ "$fail" -eq 0 ] && echo "PASS  $port is clean on the netlist and caught once its flop has no reset"
exit $fail
