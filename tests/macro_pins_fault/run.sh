#!/usr/bin/env bash
# Macro pin check against planted faults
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

echo "== sum write enable gated by the reset"
python3 - "$work/rtl/table_ports.sv" <<'PYTHON' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
old = "assign sum_bank_write_enable[bank]  = sum_pipe_write[bank] | (host_write_grant & host_here);"
new = "assign sum_bank_write_enable[bank]  = rst_n & (sum_pipe_write[bank] | (host_write_grant & host_here));"
if text.count(old) != 1:
    sys.exit("FAIL  the sum write enable was not found in table_ports.sv")
open(path, "w").write(text.replace(old, new))
PYTHON
scripts/check_macro_pins.py --files "$work/files_ihp.f" --build "$work/gated" > "$work/gated.log" 2>&1
gated_status=$?
grep -E 'sum_bank[01].u_macro +B_WEN .* FAIL$' "$work/gated.log"
grep -m 1 'top-level input through logic: core_rst_n' "$work/gated.log"
if [ "$gated_status" -eq 0 ] || ! grep -q -E 'sum_bank[01].u_macro +B_WEN .* FAIL$' "$work/gated.log" \
        || ! grep -q 'top-level input through logic: core_rst_n' "$work/gated.log"; then
    echo "FAIL  the check does not find core_rst_n behind the sum write enables"
    fail=1
fi
cp rtl/table_ports.sv "$work/rtl/table_ports.sv"

echo "== coefficient initialization flag kept through the reset"
python3 - "$work/rtl/register_file.sv" <<'PYTHON' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
old = """    if (!rst_n) begin
      coef_init_active_q <= 1'b0;
    end else if (coef_init_start) begin"""
new = """    if (coef_init_start) begin"""
if text.count(old) != 1:
    sys.exit("FAIL  the initialization flag was not found in register_file.sv")
open(path, "w").write(text.replace(old, new))
PYTHON
scripts/check_macro_pins.py --files "$work/files_ihp.f" --build "$work/init" > "$work/init.log" 2>&1
init_status=$?
grep -E 'coef_bank[01].u_macro +B_WEN .* FAIL$' "$work/init.log"
if [ "$init_status" -eq 0 ] || ! grep -q -E 'coef_bank[01].u_macro +B_WEN +free +FAIL$' "$work/init.log"; then
    echo "FAIL  the check does not find the coefficient write enables free after the first edge in reset"
    fail=1
fi
cp rtl/register_file.sv "$work/rtl/register_file.sv"

[ "$fail" -eq 0 ] && echo "PASS  the clean copy passes, and all three planted faults are caught"
exit $fail
