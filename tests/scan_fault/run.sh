#!/usr/bin/env bash
# Scan shift check against deliberately broken chains
set -u
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/mer_analyzer/base/6_final.odb}
work=${2:-build/gate/scan_fault}
mkdir -p "$work"

echo "== check on the database"
scripts/gate/scan_shift.sh --odb "$database" --build "$work/good" | tee "$work/good.log"
good_status=${PIPESTATUS[0]}
if [ "$good_status" -ne 0 ] || [ ! -s "$work/good/mer_analyzer.v" ]; then
    echo "FAIL  the database does not pass the check, so the broken copies would prove nothing"
    exit 1
fi
report=$work/good/3_3_scan_chains.txt
models=("$work/good/cells.v" "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_{2P_1024x32,1P_1024x64}_c2_bm_bist.v)

# Case name, chain, flop position from scan_in, fault
cases=(
    "enable 3 300 enable"
    "data 5 411 data"
)
fail=0
for entry in "${cases[@]}"; do
    read -r name chain position fault <<< "$entry"
    echo "== break chain $chain at flop $position ($fault)"
    python3 tests/scan_fault/break_chain.py "$work/good/mer_analyzer.v" "$work/$name.v" --models "${models[@]}" \
        --chain "$chain" --position "$position" --fault "$fault" || exit 1

    echo "== check on the broken copy"
    scripts/gate/scan_shift.sh --netlist "$work/$name.v" --report "$report" --build "$work/$name" | tee "$work/$name.log"
    status=${PIPESTATUS[0]}

    # The broken chain, and only that one, must fail in the simulation
    if [ "$status" -eq 0 ]; then
        echo "FAIL  the check passes the copy with chain $chain broken ($fault)"
        fail=1
    fi
    if ! grep -q -E "^chain $chain .* FAIL " "$work/$name.log"; then
        echo "FAIL  the simulation does not report chain $chain as failing ($fault)"
        fail=1
    fi
    others=$(grep -E '^chain [0-9]+ .* PASS ' "$work/$name.log" | grep -c -v -E "^chain $chain ")
    if [ "$others" -ne 8 ]; then
        echo "FAIL  $others of the 8 other chains pass with chain $chain broken ($fault)"
        fail=1
    fi
done

# Only the cut data path is visible in the netlist's structure
if ! grep -q -E "^  chain 5: .*FAIL; broken" "$work/data.log"; then
    echo "FAIL  the netlist trace does not report chain 5 as broken"
    fail=1
fi
if ! grep -q -E "^  chain 3: .*, ok$" "$work/enable.log"; then
    echo "FAIL  the netlist trace of chain 3 is not clean with only its enable broken"
    fail=1
fi
[ "$fail" -eq 0 ] && echo "PASS  the check passes the database and catches both broken chains"
exit $fail
