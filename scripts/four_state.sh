#!/usr/bin/env bash
# Four-state reset check in Icarus Verilog

set -u
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
Usage: scripts/four_state.sh [--odb PATH | --netlist FILE | --rtl] [--build DIR] [--timeout SECONDS]

Runs tb/four_state_tb.sv in Icarus Verilog on the gate netlist written from
the flow database (default: the final database of the IHP flow), on a netlist
file given directly, or on the RTL, and fails on any unknown control output.
EOF
}

odb=build/flow/results/ihp-sg13g2/mer_analyzer/base/6_final.odb
netlist=
rtl=0
build=build/four_state
limit=600
while [ $# -gt 0 ]; do
    case "$1" in
        --odb) odb="${2:-}"; shift 2 ;;
        --netlist) netlist="${2:-}"; shift 2 ;;
        --rtl) rtl=1; shift ;;
        --build) build="${2:-}"; shift 2 ;;
        --timeout) limit="${2:-}"; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) echo "unknown argument $1" >&2; usage >&2; exit 2 ;;
    esac
done

fail() {
    echo "FAIL  four-state run: $*"
    exit 1
}

start=$(date +%s)
mkdir -p "$build" || fail "cannot make $build"
for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f tb/four_state_tb.sv ] || fail "tb/four_state_tb.sv is missing"

# Pick the design under test
if [ "$rtl" -eq 1 ]; then
    echo "design: RTL (rtl/files_ihp.f with rtl/ihp/sim_models.f), not the gate netlist"
    for list in rtl/files_ihp.f rtl/ihp/sim_models.f; do
        [ -f "$list" ] || fail "$list is missing"
    done
    design=(-f rtl/ihp/sim_models.f -f rtl/files_ihp.f)
else
    if [ -z "$netlist" ]; then
        [ -f "$odb" ] || fail "database $odb is missing"
        command -v openroad > /dev/null || fail "openroad is not installed"
        echo "design: gate netlist written from $odb"
        netlist=$build/mer_analyzer.v
        rm -f "$netlist"
        cat > "$build/write_netlist.tcl" <<'EOF'
read_db $::env(FOUR_STATE_ODB)
write_verilog $::env(FOUR_STATE_NETLIST)
EOF
        if ! FOUR_STATE_ODB=$odb FOUR_STATE_NETLIST=$netlist \
                openroad -exit -no_init -no_splash -threads 1 "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1; then
            tail -n 5 "$build/write_netlist.log"
            fail "openroad could not write the netlist, see $build/write_netlist.log"
        fi
    else
        echo "design: gate netlist $netlist"
    fi
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
    grep -q '^module mer_analyzer ' "$netlist" || fail "no module mer_analyzer in $netlist"
    echo "netlist: $(grep -c -E '^ (sg13g2|RM_IHPSG13)_' "$netlist") cell instances"

    # Delay every flop output and macro read port by 100 ps in copies of the kit's models.
    # The models carry no delay of their own (no define or parameter gives one), and with zero
    # delays a flop behind a deeper clock tree branch samples the data launched at the same edge.
    models=$build/models
    mkdir -p "$models"
    for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
                "$macros/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
                "$macros/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
        [ -f "$file" ] || fail "model $file is missing"
    done
    sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
        "$cells/sg13g2_stdcell.v" > "$models/sg13g2_stdcell.v"
    delayed=$(grep -c 'buf #(0.1) (Q' "$models/sg13g2_stdcell.v")
    [ "$delayed" -ge 2 ] || fail "no flop output found to delay in sg13g2_stdcell.v"
    for core in RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
        { echo '`timescale 1ns/10ps'
          sed -E 's/^assign ([AB]_DOUT)=[[:space:]]*(dr_[a-z_]+);/assign #(0.1) \1 = \2;/' "$macros/$core.v"; } > "$models/$core.v"
        grep -q 'assign #(0.1) A_DOUT' "$models/$core.v" || fail "no read port found to delay in $core.v"
    done
    echo "models: $delayed flop outputs and the macro read ports delayed by 0.1 ns in $models"
    design=(-DFUNCTIONAL "$cells/sg13g2_udp.v" "$models/sg13g2_stdcell.v"
            "$macros/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
            "$macros/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
            "$netlist")
fi

# Compile
echo "compiling with $(iverilog -V 2>&1 | head -n 1)"
compile_start=$(date +%s)
rm -f "$build/four_state.vvp"
iverilog -g2012 -s four_state_tb -o "$build/four_state.vvp" "${design[@]}" tb/four_state_tb.sv > "$build/compile.log" 2>&1
code=$?

# Icarus cannot time edge paths under ifnone in the cell models' specify blocks, which this run does not use
ignored=$(grep -c 'sorry: ifnone with an edge-sensitive path' "$build/compile.log")
others=$(grep -v 'sorry: ifnone with an edge-sensitive path' "$build/compile.log" | grep -c -E 'error:|sorry:|assert:|warning:')
if [ "$code" -ne 0 ] || [ ! -f "$build/four_state.vvp" ]; then
    grep -E 'error:|assert:|syntax error|Unknown module' "$build/compile.log" | head -n 5
    fail "compile error (iverilog exit $code), see $build/compile.log"
fi
echo "compiled in $(( $(date +%s) - compile_start )) s ($ignored specify notes on ifnone paths skipped, $others other messages)"
if [ "$others" -gt 0 ]; then
    grep -v 'sorry: ifnone with an edge-sensitive path' "$build/compile.log" | grep -E 'error:|sorry:|assert:|warning:' | head -n 5
fi

# Simulate
echo "simulating, time limit $limit s"
run_start=$(date +%s)
timeout "$limit" vvp -n "$build/four_state.vvp" 2>&1 | tee "$build/run.log" | grep -v '^CHECK '
codes=("${PIPESTATUS[@]}")
seconds=$(( $(date +%s) - run_start ))
[ "${codes[0]}" -eq 124 ] && fail "time-out after $limit s"
[ "${codes[0]}" -ne 0 ] && fail "vvp exited with ${codes[0]}"
echo "simulated in $seconds s"

# Judge by the checked outputs and the bench's last line
echo
printf '%-13s %-6s %14s %10s  %s\n' output domain "edges checked" unknown result
grep '^CHECK ' "$build/run.log" | sed 's/^CHECK //'
checks=$(grep -c '^CHECK ' "$build/run.log")
failed=$(grep '^CHECK ' "$build/run.log" | grep -c -v ' PASS$')
last=$(grep -v -E '^\$finish|: \$finish called' "$build/run.log" | grep -v '^[[:space:]]*$' | tail -n 1)
total=$(( $(date +%s) - start ))
[ "$checks" -eq 16 ] || fail "expected 16 checked outputs, the bench reported $checks ($total s)"
[ "$last" = "FOUR-STATE PASS" ] || fail "${last#FOUR-STATE FAIL: } ($failed of $checks checks not clean, $total s)"
[ "$failed" -eq 0 ] || fail "$failed of $checks checks not clean ($total s)"
echo "PASS  four-state run: $checks checks clean, no bench error ($total s)"
