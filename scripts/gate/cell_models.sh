#!/usr/bin/env bash
# Gate-level cell models from Liberty

set -euo pipefail
cd "$(dirname "$0")/../.."

kit=${1:?usage: cell_models.sh ihp|sky130 OUTPUT.v}
output=${2:?usage: cell_models.sh ihp|sky130 OUTPUT.v}
case "$kit" in
    ihp)
        liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        own_models=scripts/gate/ihp_clock_gates.v ;;
    sky130)
        liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
        own_models=scripts/gate/sky130_clock_gates.v ;;
    *) echo "unknown kit '$kit', use ihp or sky130" >&2; exit 2 ;;
esac
for file in "$liberty" "$own_models"; do
    [ -f "$file" ] || { echo "cannot make cell models: $file is missing" >&2; exit 1; }
done
mkdir -p "$(dirname "$output")"

# Turn every cell's function into a module
echo "cell models: reading $(basename "$liberty")"
log=$output.log
TMPDIR=/tmp yosys -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $output.liberty" > "$log" 2>&1 || {
    tail -5 "$log" >&2
    echo "yosys cannot read $liberty, see $log" >&2
    exit 1
}

# Check that an own model stands in for every cell that Yosys skipped
skipped=$(sed -n -E 's/^Ignoring cell ([A-Za-z0-9_]+) with missing function.*/\1/p' "$log" | sort -u)
for cell in $skipped; do
    if ! grep -q -E "^module $cell \\(" "$own_models"; then
        echo "Yosys has no model of $cell and $own_models none either" >&2
        exit 1
    fi
done
echo "cell models: $(grep -c '^module' "$output.liberty") from Liberty, own models for $(echo $skipped | wc -w) clock gates"
cat "$output.liberty" "$own_models" > "$output"
rm -f "$output.liberty"
