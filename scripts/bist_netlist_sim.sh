#!/usr/bin/env bash
# Memory test simulation of a netlist
set -euo pipefail

CHECK_NAME=bist
source "$(dirname "$0")/check_common.sh"

[ $# -ge 1 ] || fail "usage: scripts/bist_netlist_sim.sh NETLIST [MODEL.v ...] [-DNAME ...]"
netlist=$(realpath "$1")
shift
[ -f "$netlist" ] || fail "no netlist $netlist"
seed=${SEED:-1}
lanes=${LANES:-1}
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

run_simulation ulrx_bist_tb "$seed" "$list" "$work/sim.log" "BIST PASS" "+lanes=$lanes" "${words[@]}"
echo "bist: PASS"
