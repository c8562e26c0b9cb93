#!/bin/bash
# Prove that the gap store's step search of 77db602 computes the same step as
# the search of 997e2c1 for every mask and limit (record 2026-12-24-release-1.2-r27).
# Usage: runs/2026-12-24-search-equivalence.sh [--fault]
# --fault changes one comparison of the new search (< to <=); the proof must then fail.
# Needs git history (both commits) and Yosys with read_slang. Exits 0 only on a finished proof.
set -euo pipefail
cd "$(git rev-parse --show-toplevel)"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show 997e2c1:rtl/channel_estimator.sv > "$work/old.sv"
git show 77db602:rtl/channel_estimator.sv > "$work/new.sv"
python3 - "$work" "${1:-}" <<'PY'
import sys
work, mode = sys.argv[1], sys.argv[2]
old = open(f"{work}/old.sv").read()
new = open(f"{work}/new.sv").read()
a = old.index("  function automatic logic [5:0] highest_open_bit")
b = old.index("endfunction", a) + len("endfunction")
a2 = new.index("  logic [63:0] active_open;")
b2 = new.index("  assign advance")
body = new[a2:b2]
if mode == "--fault":
    target = "(3'(n) < active_limit[2:0])"
    if body.count(target) != 1:
        sys.exit("fault: comparison not found")
    body = body.replace(target, "(3'(n) <= active_limit[2:0])")
elif mode:
    sys.exit(f"unknown option {mode}")
open(f"{work}/eq.sv", "w").write(f"""module search_old(input logic [63:0] active_mask, input logic [6:0] active_limit, output logic [5:0] active_bit);
{old[a:b]}
  assign active_bit = highest_open_bit(active_mask, active_limit);
endmodule
module search_new(input logic [63:0] active_mask, input logic [6:0] active_limit, output logic [5:0] active_bit);
{body}
endmodule
""")
PY
cat > "$work/eq.ys" <<YS
read_slang $work/eq.sv --top search_old --top search_new
proc; opt_clean
miter -equiv -flatten -make_assert search_old search_new miter
hierarchy -top miter
sat -verify -prove-asserts miter
YS
if yosys -q -l "$work/eq.log" "$work/eq.ys" > /dev/null 2>&1 && grep -q "SAT proof finished - no model found: SUCCESS" "$work/eq.log"; then
    echo "PROVED  the search of 77db602 equals that of 997e2c1 over all 2^71 masks and limits"
else
    grep -E "SAT proof finished|ERROR" "$work/eq.log" || true
    echo "NOT PROVED"
    exit 1
fi
