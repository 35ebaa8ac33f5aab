#!/usr/bin/env bash
# Memory test simulation of a netlist
set -euo pipefail

CHECK_NAME=bist
source "$(dirname "$0")/check_common.sh"

[ $# -ge 2 ] || fail "usage: scripts/bist_netlist_sim.sh LEVEL NETLIST [MODEL.v ...] [-DNAME ...]"
start_level "$1"
[ -f "$2" ] || fail "no netlist $2"
netlist=$(realpath "$2")
shift 2
check_netlist_srams "$netlist"
seed=${SEED:-1}
work=$CHECK_DIR/bist
mkdir -p "$work"

# Take given models in place of those of the same name in the bench
replacements=()
words=()
for argument in "$@"; do
    case $argument in
        -D*|+*) words+=("$argument") ;;
        *) [ -f "$argument" ] || fail "no model $argument"; replacements+=("$(realpath "$argument")") ;;
    esac
done

list=$work/files.f
{
    echo "$ROOT/tests/bist/ulrx_bist_tb.sv"
    echo "$netlist"
    for model in $(macro_model_lines); do
        for replacement in "${replacements[@]}"; do
            if [ "$(basename "$replacement")" = "$(basename "$model")" ]; then
                echo "bist: $(basename "$model") replaced by $replacement" >&2
                model=$replacement
            fi
        done
        echo "$model"
    done
    kit_model_lines "$work/kit_shells.v"
} >"$list"

# Run the test over all of the level's memories
# The bench expects ten operations a word over every SRAM of the lane count
# it is given, so a test that skips a memory ends too early and fails.
run_simulation ulrx_bist_tb "$seed" "$list" "$work/sim.log" "BIST PASS" "+lanes=$LANES" "${words[@]}"
grep -q "^bist: $LANES lanes," "$work/sim.log" || fail "the bench did not take $LANES lanes"
echo "bist: PASS ($LEVEL, $SRAMS SRAMs)"
