#!/usr/bin/env bash
# Unknown control outputs after reset
set -euo pipefail

CHECK_NAME=xprop
source "$(dirname "$0")/check_common.sh"

mode=${1:-rtl}
seed=${SEED:-1}
work=$CHECK_DIR/xprop/$mode
mkdir -p "$work"
list=$work/files.f

# Collect the design and its models
case $mode in
    rtl)
        rtl_dir=$(realpath "${2:-$ROOT/rtl}")
        [ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
        echo "xprop: RTL from $rtl_dir"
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
        netlist=$(realpath "${2:?netlist mode needs a netlist path}")
        [ -f "$netlist" ] || fail "no netlist $netlist"
        echo "xprop: netlist $netlist"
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

run_simulation ulrx_xprop_tb "$seed" "$list" "$work/sim.log" "XPROP PASS"
echo "xprop: PASS ($mode)"
