#!/usr/bin/env bash
# Scan shift simulation of the IHP netlist

set -u
cd "$(dirname "$0")/../.."

usage() {
    cat <<'EOF'
Usage: scripts/gate/scan_shift.sh [--odb PATH] [--build DIR] [--netlist FILE] [--report FILE]

Writes the Verilog netlist of the database, traces its scan chains, and shifts a
pseudo-random stream through every chain in shift mode with Verilator. Prints one
line per chain and exits 1 when a chain fails or anything cannot run.
--netlist takes an existing netlist in place of the database's.
--report is the flow's chain report, by default the one beside the database.
EOF
}

flow_results=build/flow/results/ihp-sg13g2/mer_analyzer/base
database=$flow_results/6_final.odb
build=build/gate/scan
netlist=
report=
while [ $# -gt 0 ]; do
    case "$1" in
        --odb) database="${2:-}"; shift 2 ;;
        --build) build="${2:-}"; shift 2 ;;
        --netlist) netlist="${2:-}"; shift 2 ;;
        --report) report="${2:-}"; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) echo "unknown argument $1" >&2; usage >&2; exit 2 ;;
    esac
done

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=(
    "$sram_models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
    "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
if [ -z "$report" ]; then
    report=$(dirname "${netlist:-$database}" | sed 's|/results/|/reports/|')/3_3_scan_chains.txt
fi
for file in "${netlist:-$database}" "$report" "${macros[@]}" tb/scan_shift_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "cannot run: $file is missing" >&2
        exit 1
    fi
done
mkdir -p "$build"
start_all=$(date +%s)

# Keep the report that this run reads, because the flow rewrites it at every placement
if [ "$(realpath "$report")" != "$(realpath -m "$build/3_3_scan_chains.txt")" ]; then
    cp "$report" "$build/3_3_scan_chains.txt" || exit 1
    report=$build/3_3_scan_chains.txt
fi

# Write the netlist of the database
if [ -z "$netlist" ]; then
    netlist=$build/mer_analyzer.v
    echo "writing the netlist of $database"
    rm -f "$netlist"
    if ! GATE_DATABASE="$database" GATE_NETLIST="$netlist" \
            openroad -exit -no_init -no_splash scripts/gate/write_netlist.tcl > "$build/write_netlist.log" 2>&1 \
            || [ ! -s "$netlist" ]; then
        tail -5 "$build/write_netlist.log" >&2
        echo "openroad cannot write the netlist, see $build/write_netlist.log" >&2
        exit 1
    fi
fi

scripts/gate/cell_models.sh ihp "$build/cells.v" || exit 1

# Trace the chains in the netlist, and simulate even a broken one to show what it shifts
rm -f "$build/lengths.txt"
python3 scripts/gate/scan_chains.py "$netlist" --models "$build/cells.v" "${macros[0]}" "${macros[2]}" \
    --report "$report" --lengths "$build/lengths.txt"
trace_status=$?
if [ ! -s "$build/lengths.txt" ]; then
    echo "cannot run: the chains were not traced" >&2
    exit 1
fi
plusargs=()
while read -r index clock length; do
    plusargs+=("+length$index=$length")
done < "$build/lengths.txt"

# Build the shift bench against the netlist
echo "building the shift bench into $build"
start=$(date +%s)
rm -f "$build/obj/scan_shift"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 \
        --top-module scan_shift_tb --Mdir "$build/obj" -o scan_shift \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        "$build/cells.v" "${macros[@]}" "$netlist" tb/scan_shift_tb.sv > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log" >&2
    echo "build failed, see $build/build.log" >&2
    exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Shift from random flop contents
echo "running the shift bench"
start=$(date +%s)
timeout 600 "$build/obj/scan_shift" +verilator+seed+1 +verilator+rand+reset+2 "${plusargs[@]}" > "$build/shift.log" 2>&1
code=$?
grep -E '^(shifting|chain |ERROR|SCAN SHIFT)' "$build/shift.log"
echo "simulated in $(( $(date +%s) - start )) s"

# Judge by the per-chain lines and the verdict
passed=$(grep -c -E '^chain [0-9]+ .* PASS ' "$build/shift.log")
chains=$(wc -l < "$build/lengths.txt")
status=0
if [ "$code" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS$' "$build/shift.log" || [ "$passed" -ne "$chains" ]; then
    echo "the shift simulation fails: $passed of $chains chains pass, exit code $code"
    status=1
fi
if [ "$trace_status" -ne 0 ]; then
    echo "the chains in the netlist are not as the flow stitched them"
    status=1
fi
if [ "$status" -eq 0 ]; then
    echo "SCAN PASS  $chains chains in $(( $(date +%s) - start_all )) s"
else
    echo "SCAN FAIL"
fi
exit $status
