#!/usr/bin/env bash
# MER analyzer testbench runner

set -u
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
Usage: scripts/run_bench.sh [--kit ihp|sky130] [--lanes 1|2] [--files LIST] [--build DIR] [--no-build]
                            [TEST ...] [+PLUSARG ...]

Builds the testbench with Verilator into build/tb/KIT and runs the named tests,
where a test is a case name or a comma-separated list of cases run in one simulation,
or every test when none is named. Plusargs are passed to every run.
Without --lanes the bench is built at the LANES default of the top level.
Any other lane count is built against a copy of the top level with that
default, into build/tb/KIT-lanesN, and the runs get +lanes=N.
--files replaces rtl/files_KIT.f, for example with a list that points at a
modified copy of some RTL files. --build replaces build/tb/KIT.
EOF
}

kit=ihp
lanes=
files=
build=
build_bench=1
tests=()
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --kit) kit="${2:-}"; shift 2 ;;
        --lanes) lanes="${2:-}"; shift 2 ;;
        --files) files="${2:-}"; shift 2 ;;
        --build) build="${2:-}"; shift 2 ;;
        --no-build) build_bench=0; shift ;;
        -h|--help) usage; exit 0 ;;
        +*) plusargs+=("$1"); shift ;;
        -*) echo "unknown option $1" >&2; usage >&2; exit 2 ;;
        *) tests+=("$1"); shift ;;
    esac
done

all_tests=(workload profiles plc,late_lock upstream,upstream_pilots,upstream_gaps,probe_after_downstream,dense_pilots,starved_gap,starved_spacing,starved_grid window8k,short_gaps,held_gap,held_cut,starved_grid6,starved_grids early,cut_first,empty_sum,cut_beats,cut_gap,cut_low,phase_step band,band_pilots,equal_gaps,cut_between,guard_bands,parity_phase registers apb backpressure core_reset apb_reset)
if [ ${#tests[@]} -eq 0 ]; then
    tests=("${all_tests[@]}")
fi

case "$kit" in
    ihp|sky130) ;;
    *) echo "unknown kit '$kit', use ihp or sky130" >&2; exit 2 ;;
esac
file_list="${files:-rtl/files_${kit}.f}"
model_list="rtl/${kit}/sim_models.f"
build="${build:-build/tb/$kit}"
if [ ! -f "$file_list" ]; then
    echo "cannot build: $file_list is missing" >&2
    exit 1
fi

# Find the top level in the file list
top_file=$(grep -m 1 -E '(^|/)mer_analyzer\.sv$' "$file_list")
if [ -z "$top_file" ] || [ ! -f "$top_file" ]; then
    echo "cannot find mer_analyzer.sv in $file_list" >&2
    exit 1
fi

# Read the lane count that the RTL builds by default
default_lanes=$(sed -n -E 's/^[[:space:]]*parameter int LANES = ([0-9]+).*/\1/p' "$top_file")
case "$default_lanes" in
    1|2) ;;
    *) echo "cannot read the LANES default of $top_file" >&2; exit 1 ;;
esac
lanes="${lanes:-$default_lanes}"
case "$lanes" in
    1|2) ;;
    *) echo "unknown lane count '$lanes', use 1 or 2" >&2; exit 2 ;;
esac

# The bench expects one lane unless told otherwise
if [ "$lanes" -ne 1 ]; then
    plusargs+=("+lanes=$lanes")
fi
if [ "$lanes" -ne "$default_lanes" ]; then
    build="$build-lanes$lanes"
fi
mkdir -p "$build/logs"
echo "LANES default $default_lanes, building and checking $lanes"

# Point the file list at a copy of the top level with the other LANES default
if [ "$lanes" -ne "$default_lanes" ] && [ "$build_bench" -eq 1 ]; then
    sed -E "s/^([[:space:]]*parameter int LANES = )$default_lanes\b/\1$lanes/" "$top_file" > "$build/mer_analyzer.sv"
    if ! grep -q -E "^[[:space:]]*parameter int LANES = $lanes\b" "$build/mer_analyzer.sv"; then
        echo "cannot make the $lanes-lane top level: LANES default not replaced" >&2
        exit 1
    fi
    sed -e "s|^$top_file\$|$build/mer_analyzer.sv|" "$file_list" > "$build/files.f"
    if ! grep -q -x "$build/mer_analyzer.sv" "$build/files.f"; then
        echo "cannot point $file_list at the $lanes-lane top level" >&2
        exit 1
    fi
    file_list="$build/files.f"
fi

# Build the bench
if [ "$build_bench" -eq 1 ]; then
    if [ ! -f "$file_list" ]; then
        echo "cannot build: $file_list is missing" >&2
        exit 1
    fi
    # Add the kit's macro and cell models when the RTL owners list them
    models=()
    if [ -f "$model_list" ]; then
        models=(-f "$model_list")
    fi
    echo "building the bench against $file_list into $build"
    start=$(date +%s)
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
            --x-initial unique --x-assign unique -j 4 \
            --top-module mer_analyzer_tb --Mdir "$build/obj" -o bench \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
            "${models[@]}" -f "$file_list" tb/*.sv > "$build/build.log" 2>&1; then
        grep -m 5 '%Error' "$build/build.log" >&2
        echo "build failed, see $build/build.log" >&2
        exit 1
    fi
    echo "built in $(( $(date +%s) - start )) s"
fi
if [ ! -x "$build/obj/bench" ]; then
    echo "no bench program at $build/obj/bench" >&2
    exit 1
fi

# Run every test from the project root
passed=0
failed=0
for test in "${tests[@]}"; do
    log="$build/logs/$test.log"
    start=$(date +%s.%N)
    "$build/obj/bench" +verilator+seed+1 "+test=$test" "${plusargs[@]}" +period_ns=9.765625 > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # Judge by the last line before Verilator's own closing report
    last=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
        passed=$((passed + 1))
        printf 'PASS  %-14s %6.1f s\n' "$test" "$seconds"
    else
        failed=$((failed + 1))
        reason=$(grep -m 1 -E '^ERROR|%Error' "$log")
        printf 'FAIL  %-14s %6.1f s  %s\n' "$test" "$seconds" "${reason:-last line: $last}"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/      /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
