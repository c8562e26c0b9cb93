#!/usr/bin/env bash
# Netlist comparison against a log with one beat altered
set -u
cd "$(dirname "$0")/../.."

build=${1:-build/gate/compare}
first=$build/ihp/records.txt
second=$build/sky130/records.txt
for file in "$first" "$second"; do
    if [ ! -s "$file" ]; then
        echo "cannot run: $file is missing, run scripts/gate/compare_netlists.sh first" >&2
        exit 1
    fi
done

echo "== the two logs as recorded"
python3 scripts/gate/compare_logs.py "$first" "$second" --names ihp sky130 | tee "$build/fault_good.txt"
good_status=${PIPESTATUS[0]}

# Flip bit 0 of the error power total in the third summary
echo "== the sky130 log with one summary altered"
altered=$build/sky130/records_altered.txt
awk '/^RECORD beat 01/ && ++summaries == 3 {
         value = substr($3, 17, 1)
         digit = index("0123456789abcdef", value) - 1
         digit = digit % 2 ? digit - 1 : digit + 1
         $3 = substr($3, 1, 16) substr("0123456789abcdef", digit + 1, 1)
         changed = 1
     }
     { print }
     END { if (!changed) exit 1 }' "$second" > "$altered" || { echo "the log has no third summary" >&2; exit 1; }
python3 scripts/gate/compare_logs.py "$first" "$altered" --names ihp sky130 | tee "$build/fault_altered.txt"
altered_status=${PIPESTATUS[0]}

fail=0
if [ "$good_status" -ne 0 ]; then
    echo "FAIL  the recorded logs differ, so the altered copy proves nothing"
    fail=1
fi
if [ "$altered_status" -eq 0 ] || ! grep -q '^first difference at beat ' "$build/fault_altered.txt"; then
    echo "FAIL  the comparison misses the altered summary"
    fail=1
fi
[ "$fail" -eq 0 ] && echo "PASS  the comparison passes the recorded logs and catches the altered beat"
exit $fail
