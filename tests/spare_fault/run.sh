#!/usr/bin/env bash
# Spare cell check against deliberate spare faults
set -u

usage="usage: run.sh DATABASE.odb WORK_DIR [USED.json]"
good=$(realpath "${1:?$usage}")
work=$(realpath -m "${2:?$usage}")
used=()
if [ -n "${3:-}" ]; then
    [ -f "$3" ] || { echo "FAIL  no used spare file $3"; exit 1; }
    used=(--used "$(realpath "$3")")
fi
cd "$(dirname "$0")/../.."
mkdir -p "$work"
checks="groups|cells per group|grid coverage|ties|used spares|clock|no scan|dont_touch"

echo "== check on the database${3:+ with the used spares of $3}"
openroad -exit -no_init -no_splash -python scripts/check_spares.py "$good" "${used[@]}" | tee "$work/good.log"
good_status=${PIPESTATUS[0]}

# Case name, fault, the checks that must fail; every other check must still pass
cases=(
    "group|group|groups,grid coverage"
    "float|float|ties"
)
# A change's own cases: a listed input back on its tie, an unlisted input moved, a free spare wired
if [ ${#used[@]} -gt 0 ]; then
    cases+=(
        "retie|retie|used spares"
        "extra|extra|used spares"
        "unlisted|unlisted|ties,used spares"
    )
fi
fail=0
if [ "$good_status" -ne 0 ]; then
    echo "FAIL  the database does not pass the check, so the broken copies would prove nothing"
    fail=1
fi
for entry in "${cases[@]}"; do
    IFS='|' read -r name fault expected <<< "$entry"
    echo "== break the copy: $fault"
    openroad -exit -no_init -no_splash -python tests/spare_fault/break_spares.py "$good" "$work/$name.odb" \
        --fault "$fault" "${used[@]}" || { echo "FAIL  cannot make the $name copy"; exit 1; }

    echo "== check on the $name copy"
    openroad -exit -no_init -no_splash -python scripts/check_spares.py "$work/$name.odb" "${used[@]}" \
        | tee "$work/$name.log"
    status=${PIPESTATUS[0]}

    # Compare the failing checks with the expected ones
    failed=$(grep -E "^FAIL  ($checks):" "$work/$name.log" | sed -E 's/^FAIL  ([^:]*):.*/\1/' | paste -sd, -)
    if [ "$status" -eq 0 ]; then
        echo "FAIL  the check passes the $name copy"
        fail=1
    fi
    if [ "$failed" != "$expected" ]; then
        echo "FAIL  the $name copy fails '${failed:-nothing}', expected '$expected'"
        fail=1
    else
        echo "  the $name copy fails $expected, as expected"
    fi
done
if [ "$fail" -eq 0 ]; then
    if [ ${#used[@]} -gt 0 ]; then
        echo "PASS  the check passes the database with its used spares and catches all ${#cases[@]} faults"
    else
        echo "PASS  the check passes the database and catches the removed group and the floating input"
    fi
fi
exit $fail
