#!/usr/bin/env bash
# The two-lane bench against each assignment of the two-lane request routing removed alone
#
# Record 2026-12-27-two-lane-bench-in-ci. For each of the sixteen assignments in
# the gen_direct branch of rtl/mer_analyzer.sv (LANES == 2), a copy of the top
# level without that line is built with the two-lane bench and given three runs
# (workload; early to cut_low; band to guard_bands). A line whose removal
# fails no run is printed as a survivor. Run from the project's root:
#     runs/2026-12-27-two-lane-routing-sweep.sh [WORK] [JOBS]
# Each job builds with Verilator -j 4.
set -u
cd "$(dirname "$0")/.."
work=${1:-build/two_lane_sweep}
jobs=${2:-2}
mkdir -p "$work"

# The assignments of the two-lane branch, by line number
first=$(grep -n 'begin : gen_direct' rtl/mer_analyzer.sv | cut -d: -f1)
last=$(grep -n 'end else begin : gen_routed' rtl/mer_analyzer.sv | cut -d: -f1)
if [ -z "$first" ] || [ -z "$last" ]; then
    echo "FAIL  the gen_direct branch was not found in rtl/mer_analyzer.sv"
    exit 1
fi
lines=$(awk -v a="$first" -v b="$last" 'NR > a && NR < b && /^ *assign /{print NR}' rtl/mer_analyzer.sv)
count=$(echo "$lines" | wc -w)
if [ "$count" -ne 16 ]; then
    echo "FAIL  expected 16 assignments in gen_direct, found $count"
    exit 1
fi

one() {
    local line=$1 dir="$work/line$1"
    mkdir -p "$dir"
    sed "${line}d" rtl/mer_analyzer.sv > "$dir/mer_analyzer.sv"
    sed "s|^rtl/mer_analyzer.sv\$|$dir/mer_analyzer.sv|" rtl/files_ihp.f > "$dir/files_ihp.f"
    scripts/run_bench.sh --lanes 2 --files "$dir/files_ihp.f" --build "$dir/bench" workload \
        early,cut_first,empty_sum,cut_beats,cut_gap,cut_low band,band_pilots,equal_gaps,cut_between,guard_bands \
        > "$dir/bench.log" 2>&1
    rm -rf "$dir/bench-lanes2/obj"
}
export -f one
export work
echo "$lines" | xargs -P "$jobs" -I{} bash -c 'one {}'

survivors=0
for line in $lines; do
    log="$work/line$line/bench.log"
    text=$(sed -n "${line}p" rtl/mer_analyzer.sv | sed 's/^ *//')
    if ! grep -q '^built in ' "$log"; then
        echo "line $line: did not build ($text)"
        survivors=$((survivors + 1))
        continue
    fi
    failed=$(grep -c '^FAIL' "$log")
    first_fail=$(grep -m 1 '^FAIL' "$log" | sed -E 's/ +[0-9.]+ s +/: /' | cut -c1-160)
    echo "line $line: $failed of 3 runs fail  $text"
    [ "$failed" -gt 0 ] && echo "    $first_fail"
    [ "$failed" -eq 0 ] && survivors=$((survivors + 1))
done
echo "$survivors survivors"
[ "$survivors" -eq 0 ]
