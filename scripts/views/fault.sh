#!/usr/bin/env bash
# Read-back fault cases

set -uo pipefail
views=${1:-build/views}
report=${2:-build/signoff/full/report.json}
fault=${3:-build/views-fault}
here=$(dirname "$0")
status=0

# Expect a check to fail with the given message
expect_failure() {
    local name=$1 message=$2 log=$3
    shift 3
    echo "fault: $name"
    if "$@" > "$log" 2>&1; then
        echo "fault: $name passed the read-back, which should have failed"
        status=1
    elif grep -q -- "$message" "$log"; then
        echo "fault: $name failed as it should: $(grep -m1 -- "$message" "$log")"
    else
        echo "fault: $name failed for another reason, see $log"
        status=1
    fi
}

# Link every view into the fault folder, then replace the one under test
fresh_copy() {
    rm -rf "$fault" && mkdir -p "$fault"
    for view in "$views"/*; do ln -s "$(realpath "$view")" "$fault/"; done
}

# Remove the pin res_tlast from the LEF
fresh_copy
rm "$fault/mer_analyzer.lef"
awk '/^  PIN res_tlast$/ { skip = 1 } !skip { print } /^  END res_tlast$/ { skip = 0 }' \
    "$views/mer_analyzer.lef" > "$fault/mer_analyzer.lef"
expect_failure "LEF without res_tlast" "port res_tlast of the netlist has no LEF pin" "$fault/abstract.log" \
    env VIEWS_DIR="$fault" openroad -exit -no_init -no_splash "$here/readback_abstract.tcl"

# Shrink the LEF's height against the GDS
fresh_copy
rm "$fault/mer_analyzer.lef"
sed 's/^  SIZE \([0-9.]*\) BY [0-9.]* ;/  SIZE \1 BY 2000 ;/' "$views/mer_analyzer.lef" > "$fault/mer_analyzer.lef"
expect_failure "LEF height against the GDS" "GDS extent differs" "$fault/gds.log" \
    klayout -b -r "$here/readback_gds.py" -rd gds="$fault/mer_analyzer.gds" -rd lef="$fault/mer_analyzer.lef"

# Leave out the typical SPEF
fresh_copy
rm "$fault/mer_analyzer_typ.spef"
expect_failure "typical SPEF missing" "mer_analyzer_typ.spef is missing" "$fault/timing_missing.log" \
    env VIEWS_DIR="$fault" VIEWS_MODE=func VIEWS_CORNER=typ VIEWS_SIGNOFF_REPORT="$report" VIEWS_TOLERANCE_NS=0.010 \
    sta -no_init -no_splash -exit "$here/readback_timing.tcl"

# Move sign-off's slow setup figure by 0.1 ns
fresh_copy
python3 - "$report" "$fault/report.json" <<'MOVE'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["setup_slack_func_slow_1p08V_125C_ns"] += 0.1
json.dump(report, open(sys.argv[2], "w"), indent=1)
print("fault: sign-off's func slow setup figure set to %.6f ns" % report["figures"]["setup_slack_func_slow_1p08V_125C_ns"])
MOVE
expect_failure "sign-off figure moved" "differs from sign-off" "$fault/timing_figure.log" \
    env VIEWS_DIR="$fault" VIEWS_MODE=func VIEWS_CORNER=slow VIEWS_SIGNOFF_REPORT="$fault/report.json" VIEWS_TOLERANCE_NS=0.010 \
    sta -no_init -no_splash -exit "$here/readback_timing.tcl"

# Give the SDC generator a loop, which it cannot expand into plain lines
fresh_copy
for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do
    ln -s "$(realpath "$views/mer_analyzer_${corner%%:*}.spef")" "$fault/${corner#*:}.spef"
done
cp constraints/func.sdc "$fault/looped.sdc"
echo 'foreach port {res_tready} { set_input_delay -clock core_clk -max 4.9 -add_delay [get_ports $port] }' >> "$fault/looped.sdc"
expect_failure "SDC with a loop" "cannot expand" "$fault/sdc.log" \
    env VIEWS_MODE=func VIEWS_SDC_SOURCE="$fault/looped.sdc" VIEWS_SDC="$fault/looped_out.sdc" VIEWS_NETLIST="$views/mer_analyzer.v" \
    VIEWS_PARASITICS="$fault" VIEWS_ODB="${VIEWS_ODB:-build/flow/results/ihp-sg13g2/mer_analyzer/eco/6_final.odb}" \
    sta -no_init -no_splash -exit "$here/write_sdc.tcl"

exit $status
