#!/usr/bin/env bash
# Macro pin check against a sum address with its reset back and an enable without the reset
set -u
cd "$(dirname "$0")/../.."

work=${1:-build/macro_pins/fault}
rm -rf "$work"
mkdir -p "$work/rtl"

# Copy the RTL and point a file list at the copy
cp -r rtl/. "$work/rtl/"
sed "s|^rtl/|$work/rtl/|" rtl/files_ihp.f > "$work/files_ihp.f"
fail=0

echo "== clean copy"
scripts/check_macro_pins.py --files "$work/files_ihp.f" --build "$work/clean" > "$work/clean.log" 2>&1
clean_status=$?
tail -n 1 "$work/clean.log"
if [ "$clean_status" -ne 0 ]; then
    echo "FAIL  the clean copy fails the check, so the faults below prove nothing"
    fail=1
fi

echo "== sum_next_address cleared by the asynchronous reset"
python3 - "$work/rtl/table_ports.sv" <<'PYTHON' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
old = """    always_ff @(posedge clk) begin
      if (load) begin
        sum_next_address[bank] <= sum_write_address;"""
new = """    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_next_address[bank] <= '0;
      end else if (load) begin
        sum_next_address[bank] <= sum_write_address;"""
if text.count(old) != 1:
    sys.exit("FAIL  the sum register block was not found in table_ports.sv")
open(path, "w").write(text.replace(old, new))
PYTHON
scripts/check_macro_pins.py --files "$work/files_ihp.f" --build "$work/address" > "$work/address.log" 2>&1
address_status=$?
grep -E 'sum_bank[01].u_macro +B_ADDR .* FAIL$' "$work/address.log"
grep -m 1 'asynchronous reset: .*sum_next_address' "$work/address.log"
if [ "$address_status" -eq 0 ] || ! grep -q 'asynchronous reset: .*sum_next_address' "$work/address.log"; then
    echo "FAIL  the check does not name sum_next_address behind the sum address pins"
    fail=1
fi
cp rtl/table_ports.sv "$work/rtl/table_ports.sv"

echo "== sum write enable without the reset"
sed -i 's/assign sum_bank_write_enable\[bank\]  = rst_n & (sum_pipe_write\[bank\] | (host_write_grant & host_here));/assign sum_bank_write_enable[bank]  = sum_pipe_write[bank] | (host_write_grant \& host_here);/' \
    "$work/rtl/table_ports.sv"
if grep -q 'sum_bank_write_enable\[bank\]  = rst_n' "$work/rtl/table_ports.sv"; then
    echo "FAIL  the sum write enable was not edited"
    exit 1
fi
scripts/check_macro_pins.py --files "$work/files_ihp.f" --build "$work/enable" > "$work/enable.log" 2>&1
enable_status=$?
grep -E 'sum_bank[01].u_macro +B_WEN .* FAIL$' "$work/enable.log"
if [ "$enable_status" -eq 0 ] || ! grep -q -E 'sum_bank[01].u_macro +B_WEN +free +FAIL$' "$work/enable.log"; then
    echo "FAIL  the check does not find the sum write enable free in reset"
    fail=1
fi

[ "$fail" -eq 0 ] && echo "PASS  the clean copy passes, and both planted faults are caught"
exit $fail
