#!/usr/bin/env bash
# Unknown control outputs after reset
set -euo pipefail

CHECK_NAME=xprop
source "$(dirname "$0")/check_common.sh"

[ $# -ge 2 ] || fail "usage: scripts/xprop_check.sh LEVEL rtl [DIR] | LEVEL netlist NETLIST"
start_level "$1"
mode=$2
seed=${SEED:-1}
work=$CHECK_DIR/xprop/$mode
mkdir -p "$work"
list=$work/files.f
defines=()

# Collect the design and its models
case $mode in
    rtl)
        rtl_dir=$(realpath "${3:-$ROOT/rtl}")
        [ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
        echo "xprop: RTL from $rtl_dir"
        defines=("-DULRX_LANES=$LANES")
        {
            ls "$rtl_dir"/*.v
            macro_model_lines
            # Kit cells in the RTL take the bench's own models where they exist.
            if compgen -G "$ROOT/tb/cells/*.v" >/dev/null; then
                ls "$ROOT"/tb/cells/*.v
            else
                kit_model_lines "$work/kit_shells.v"
            fi
        } >"$list.body"
        ;;
    netlist)
        [ $# -eq 3 ] || fail "netlist mode needs a netlist path"
        [ -f "$3" ] || fail "no netlist $3"
        netlist=$(realpath "$3")
        echo "xprop: netlist $netlist"
        check_netlist_srams "$netlist"
        {
            echo "$netlist"
            macro_model_lines
            kit_model_lines "$work/kit_shells.v"
        } >"$list.body"
        ;;
    *)
        fail "mode is rtl or netlist, not $mode"
        ;;
esac
{ echo "$ROOT/tests/xprop/ulrx_xprop_tb.sv"; cat "$list.body"; } >"$list"
rm -f "$list.body"
echo "xprop: $(wc -l <"$list") files in $list"

run_simulation ulrx_xprop_tb "$seed" "$list" "$work/sim.log" "XPROP PASS" "${defines[@]}"
echo "xprop: PASS ($LEVEL, $mode)"
