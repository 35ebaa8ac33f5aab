#!/usr/bin/env bash
# Writer backlog under bank contention
set -euo pipefail

CHECK_NAME=backlog
source "$(dirname "$0")/check_common.sh"

[ $# -ge 1 ] || fail "usage: scripts/backlog_check.sh LEVEL [RTL_DIR]"
start_level "$1"
rtl_dir=$(realpath "${2:-$ROOT/rtl}")
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
seed=${SEED:-1}
work=$CHECK_DIR/backlog
mkdir -p "$work"
list=$work/files.f

# Collect the harness, the RTL and its models
echo "backlog: RTL from $rtl_dir"
{
    echo "$ROOT/tests/backlog/ulrx_backlog_tb.sv"
    ls "$rtl_dir"/*.v
    macro_model_lines
    ls "$ROOT"/tb/cells/*.v
} >"$list"
echo "backlog: $(wc -l <"$list") files in $list"

run_simulation ulrx_backlog_tb "$seed" "$list" "$work/sim.log" "BACKLOG PASS" "-DULRX_LANES=$LANES"
grep "^FIGURE" "$work/sim.log"
echo "backlog: PASS ($LEVEL)"
