#!/usr/bin/env bash
# Equalizer of a given commit against the working tree's, and against a planted change
# Run from the repository's root: runs/2026-12-25-equalizer-equivalence.sh [COMMIT]

set -euo pipefail
before=${1:-4f6dd69}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Take the earlier equalizer under its own name
git show "$before:rtl/equalizer.sv" | sed 's/^module equalizer /module equalizer_before /' > "$work/before.sv"

# Plant one changed rounding constant in a copy of the current equalizer
sed 's/correction_q = 29.d512;/correction_q = 29'"'"'d511;/' rtl/equalizer.sv > "$work/planted.sv"
if cmp -s rtl/equalizer.sv "$work/planted.sv"; then
    echo "FAIL  no change planted"
    exit 1
fi

run() {
    local label=$1 source=$2
    echo "== $label"
    verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module equalizer_equivalence_tb \
        -Mdir "$work/$label" -o sim runs/2026-12-25-equalizer-equivalence.sv "$work/before.sv" "$source" \
        > "$work/$label.log" 2>&1 || { cat "$work/$label.log"; exit 1; }
    "$work/$label/sim" | grep -v '^- ' | tee "$work/$label.out"
}

run current rtl/equalizer.sv
grep -q '^PASS' "$work/current.out" || { echo "FAIL  the equalizers differ"; exit 1; }
run planted "$work/planted.sv"
grep -q '^FAIL' "$work/planted.out" || { echo "FAIL  the planted change went unseen"; exit 1; }
echo "PASS  equal on every cycle, planted change seen"
