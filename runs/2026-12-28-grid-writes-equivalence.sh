#!/usr/bin/env bash
# The one-lane channel estimator against the one of 6fa92a6, by a Yosys equivalence proof
#
# Record 2026-12-28-grid-writes. The earlier window's path of rtl/channel_estimator.sv is
# built for LANES = 2 only, so at LANES = 1 (LANE = 0), the build that is laid out, the
# estimator must stay logically the same as before it. The file of 6fa92a6 (gold) and the
# file in the working tree (gate) are read with their modules renamed, matched by
# equiv_make and proven with two cycles of induction. The script exits non-zero unless
# equiv_status finds every matched signal proven.
#     runs/2026-12-28-grid-writes-equivalence.sh [--fault] [WORK]
# --fault plants a difference in the gate (the guard's drop of a one-lane fill write is removed),
# and the proof must then fail. Run from the project's root.
set -u
cd "$(dirname "$0")/.."

fault=0
if [ "${1:-}" = "--fault" ]; then
    fault=1
    shift
fi
work=${1:-build/equivalence/grid-writes}
base=6fa92a6
mkdir -p "$work"

if ! git show "$base:rtl/channel_estimator.sv" > "$work/gold_source.sv"; then
    echo "FAIL  cannot read rtl/channel_estimator.sv of $base"
    exit 1
fi
sed 's/^module channel_estimator /module estimator_gold /' "$work/gold_source.sv" > "$work/gold.sv"
sed 's/^module channel_estimator /module estimator_gate /' rtl/channel_estimator.sv > "$work/gate.sv"
if ! grep -q '^module estimator_gold ' "$work/gold.sv" || ! grep -q '^module estimator_gate ' "$work/gate.sv"; then
    echo "FAIL  cannot rename the estimator modules"
    exit 1
fi

if [ "$fault" -eq 1 ]; then
    # Plant a difference: the one-lane fill writes of the guarded entry are no longer dropped
    planted='coef_fill_valid  <= slope_valid \& advance \& ~coef_init_active \& ~guard_hit;'
    replaced='coef_fill_valid  <= slope_valid \& advance \& ~coef_init_active;'
    sed -i "s/$planted/$replaced/" "$work/gate.sv"
    if ! grep -q 'coef_fill_valid  <= slope_valid & advance & ~coef_init_active;' "$work/gate.sv"; then
        echo "FAIL  cannot plant the fault"
        exit 1
    fi
fi

cat > "$work/equiv.ys" <<EOF
read_slang rtl/mer_pkg.sv $work/gold.sv $work/gate.sv --top estimator_gold --top estimator_gate -G LANES=1 -G LANE=0
proc
opt_clean
memory
opt_clean
async2sync
equiv_make estimator_gold estimator_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF

if yosys -m slang -q -l "$work/equiv.log" -s "$work/equiv.ys" > /dev/null 2>&1; then
    summary=$(grep -E 'Found [0-9]+ \$equiv cells' "$work/equiv.log" | tail -1)
    proven=$(grep -E 'Of those cells [0-9]+ are proven' "$work/equiv.log" | tail -1)
    if [ -z "$summary" ] || [ -z "$proven" ]; then
        echo "FAIL  the proof finished without its summary (log $work/equiv.log)"
        exit 1
    fi
    echo "PASS  one-lane estimator equivalent to $base: $summary $proven (log $work/equiv.log)"
    exit 0
fi
unproven=$(grep -E 'unproven \$equiv cells|Found [0-9]+ unproven' "$work/equiv.log" | tail -1)
echo "FAIL  one-lane estimator not proven equivalent to $base: ${unproven:-see $work/equiv.log}"
exit 1
