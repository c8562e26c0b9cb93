#!/usr/bin/env bash
# The two-lane bench against a planted fault in the two-lane routing of the top level
#
# Sign-off's bench, coverage and mutant draw build the top level at its LANES
# default of 1, which switches the two-lane branches off, so only the two-lane
# bench (make lanes2) can see a fault there. This copy drops lane g's sum read
# address on its way to table group g, which leaves the sum tables' read
# address undriven. The two-lane bench must fail on its workload run, and
# again with every assertion off (+verilator+noassert), where it must fail on
# an output that differs from the model's.
set -u
cd "$(dirname "$0")/../.."

work=${1:-build/tb/lanes2_fault}
rm -rf "$work"
mkdir -p "$work"

python3 - rtl/mer_analyzer.sv "$work/mer_analyzer.sv" <<'PYTHON' || exit 1
import sys
source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
line = "      assign group_sum_read_window_index[group]   = sum_read_window_index[group];\n"
if text.count(line) != 1:
    sys.exit("FAIL  the two-lane sum read address assignment was not found once in rtl/mer_analyzer.sv")
open(copy, "w").write(text.replace(line, ""))
PYTHON
sed "s|^rtl/mer_analyzer.sv\$|$work/mer_analyzer.sv|" rtl/files_ihp.f > "$work/files_ihp.f"
if ! grep -q -x "$work/mer_analyzer.sv" "$work/files_ihp.f"; then
    echo "FAIL  cannot point rtl/files_ihp.f at the copy"
    exit 1
fi

echo "== two-lane sum read address dropped (the line of group_sum_read_window_index under LANES == 2)"
scripts/run_bench.sh --lanes 2 --files "$work/files_ihp.f" --build "$work/bench" workload > "$work/bench.log" 2>&1
status=$?
cat "$work/bench.log"
if ! grep -q '^built in ' "$work/bench.log"; then
    echo "FAIL  the faulty copy did not build, so its failure proves nothing"
    exit 1
fi
if [ "$status" -eq 0 ] || ! grep -q -E '^FAIL +workload ' "$work/bench.log"; then
    echo "FAIL  the two-lane workload run passes with the sum read address dropped"
    exit 1
fi

echo "== the same, with every assertion off"
scripts/run_bench.sh --lanes 2 --files "$work/files_ihp.f" --build "$work/bench" --no-build workload +verilator+noassert \
    > "$work/noassert.log" 2>&1
status=$?
cat "$work/noassert.log"
log="$work/bench-lanes2/logs/workload.log"
grep -m 3 -E '^ERROR .*expected .*received' "$log"
if [ "$status" -eq 0 ] || ! grep -q -E '^ERROR .*expected .*received' "$log"; then
    echo "FAIL  with assertions off, no output of the two-lane workload run differs from the model's"
    exit 1
fi
echo "PASS  the two-lane workload run fails with the sum read address dropped, at an assertion and at the outputs"
