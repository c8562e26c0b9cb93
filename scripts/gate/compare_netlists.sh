#!/usr/bin/env bash
# IHP final netlist against the sky130 reference netlist

set -u
cd "$(dirname "$0")/../.."

usage() {
    cat <<'EOF'
Usage: scripts/gate/compare_netlists.sh [--odb PATH] [--sky130 NETLIST] [--build DIR]

Runs the bench's sustained run (+test=workload) on the IHP netlist of the database
and on the sky130 reference netlist, each with its kit's cells and SRAM models and
with the scan inputs at 0, and compares every result beat and APB read of the two
runs. Exits 1 on a difference, a failing run, a missing file or a tool error.
EOF
}

database=build/flow/results/ihp-sg13g2/mer_analyzer/base/6_final.odb
sky130_netlist=build/reference/results/sky130hd/mer_analyzer_sky130/base/1_2_yosys.v
build=build/gate/compare
while [ $# -gt 0 ]; do
    case "$1" in
        --odb) database="${2:-}"; shift 2 ;;
        --sky130) sky130_netlist="${2:-}"; shift 2 ;;
        --build) build="${2:-}"; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) echo "unknown argument $1" >&2; usage >&2; exit 2 ;;
    esac
done

ihp_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ihp_macros=(
    "$ihp_sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
    "$ihp_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$ihp_sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
sky130_macros=("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")
for file in "$database" "$sky130_netlist" "${ihp_macros[@]}" "${sky130_macros[@]}" \
        tb/mer_analyzer_tb.sv tests/cases/workload/script.txt; do
    if [ ! -f "$file" ]; then
        echo "cannot run: $file is missing" >&2
        exit 1
    fi
done
mkdir -p "$build/ihp" "$build/sky130"
start_all=$(date +%s)

# Write the IHP netlist of the database
echo "writing the netlist of $database"
rm -f "$build/ihp/mer_analyzer.v"
if ! GATE_DATABASE="$database" GATE_NETLIST="$build/ihp/mer_analyzer.v" \
        openroad -exit -no_init -no_splash scripts/gate/write_netlist.tcl > "$build/ihp/write_netlist.log" 2>&1 \
        || [ ! -s "$build/ihp/mer_analyzer.v" ]; then
    tail -5 "$build/ihp/write_netlist.log" >&2
    echo "openroad cannot write the netlist, see $build/ihp/write_netlist.log" >&2
    exit 1
fi
cp "$sky130_netlist" "$build/sky130/mer_analyzer.v" || exit 1

scripts/gate/cell_models.sh ihp "$build/ihp/cells.v" || exit 1
scripts/gate/cell_models.sh sky130 "$build/sky130/cells.v" || exit 1

# Build the bench against one kit's netlist and run the sustained run on it
simulate() {
    local kit=$1
    shift
    local work=$build/$kit
    local start
    start=$(date +%s)
    rm -f "$work/obj/bench" "$work/workload.log" "$work/records.txt"

    # Compile the C++ without optimization: a netlist gives about 50 MB of it, which then builds
    # in a third of the time, and the run takes about 30 s longer
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 3 \
            --top-module mer_analyzer_tb --Mdir "$work/obj" -o bench \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
            "$work/cells.v" "$@" "$work/mer_analyzer.v" tb/mer_analyzer_tb.sv > "$work/build.log" 2>&1; then
        grep -m 5 '%Error' "$work/build.log"
        echo "$kit: build failed, see $work/build.log"
        return 1
    fi
    echo "$kit: built in $(( $(date +%s) - start )) s"

    # Run as scripts/run_bench.sh runs the RTL
    start=$(date +%s)
    timeout 1200 "$work/obj/bench" +verilator+seed+1 +test=workload +record_log +period_ns=9.765625 \
        > "$work/workload.log" 2>&1
    local code=$?
    grep '^RECORD ' "$work/workload.log" > "$work/records.txt"
    local last
    last=$(grep -v -E '^- |^FIGURE |^RECORD ' "$work/workload.log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$work/workload.log"; then
        echo "$kit: PASS  workload in $(( $(date +%s) - start )) s"
        grep '^FIGURE ' "$work/workload.log" | sed "s/^/$kit:       /"
        return 0
    fi
    local reason
    reason=$(grep -m 1 -E '^ERROR|%Error' "$work/workload.log")
    echo "$kit: FAIL  workload in $(( $(date +%s) - start )) s, ${reason:-last line: $last} (exit code $code)"
    return 1
}

# Both kits at once, each on three threads
echo "building and running the bench on both netlists"
simulate ihp "${ihp_macros[@]}" > "$build/ihp/simulate.log" 2>&1 &
ihp_job=$!
simulate sky130 "${sky130_macros[@]}" > "$build/sky130/simulate.log" 2>&1 &
sky130_job=$!
wait "$ihp_job"
ihp_status=$?
wait "$sky130_job"
sky130_status=$?
cat "$build/ihp/simulate.log" "$build/sky130/simulate.log"

# Compare the two runs beat by beat
python3 scripts/gate/compare_logs.py "$build/ihp/records.txt" "$build/sky130/records.txt" --names ihp sky130 \
    | tee "$build/compare.txt"
compare_status=${PIPESTATUS[0]}

if [ "$ihp_status" -eq 0 ] && [ "$sky130_status" -eq 0 ] && [ "$compare_status" -eq 0 ]; then
    echo "NETLISTS PASS  both runs pass and agree, in $(( $(date +%s) - start_all )) s"
    exit 0
fi
echo "NETLISTS FAIL"
exit 1
