#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
set -euo pipefail

CHECK_NAME=scan
source "$(dirname "$0")/check_common.sh"

[ $# -eq 2 ] || fail "usage: scripts/scan_shift_sim.sh LEVEL NETLIST"
start_level "$1"
[ -f "$2" ] || fail "no netlist $2"
netlist=$(realpath "$2")
check_netlist_srams "$netlist"
seed=${SEED:-1}
work=$CHECK_DIR/scan
mkdir -p "$work"

# Trace the chains from the netlist
trace=0
rm -f "$work/scan_chains.svh"
python3 "$ROOT/scripts/scan_chains.py" "$netlist" --header "$work/scan_chains.svh" || trace=$?
[ -f "$work/scan_chains.svh" ] || fail "the trace wrote no chain table"

# Shift through every chain
list=$work/files.f
{
    echo "$ROOT/tests/scan/ulrx_scan_tb.sv"
    echo "$netlist"
    macro_model_lines
    kit_model_lines "$work/kit_shells.v"
} >"$list"
shift_status=0
( run_simulation ulrx_scan_tb "$seed" "$list" "$work/sim.log" "SCAN PASS" "+incdir+$work" ) || shift_status=$?

if [ "$trace" -ne 0 ] || [ "$shift_status" -ne 0 ]; then
    fail "trace exit $trace, shift exit $shift_status"
fi
echo "scan: PASS ($LEVEL)"
