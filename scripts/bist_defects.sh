#!/usr/bin/env bash
# Memory test with planted defects
set -euo pipefail

CHECK_NAME=bist_defects
source "$(dirname "$0")/check_common.sh"

[ $# -ge 2 ] || fail "usage: scripts/bist_defects.sh LEVEL rtl|NETLIST [ID ...]"
start_level "$1"
target=$2
shift 2
seed=${SEED:-1}
case ${DEFECT_BITS:-} in
    "" | all) ;;
    *) fail "DEFECT_BITS is all or unset, not $DEFECT_BITS" ;;
esac
work=$CHECK_DIR/bist_defects/$(basename "$target" .v)
mkdir -p "$work"
list=$work/files.f
defines=()

# Collect the design and its models
if [ "$target" = rtl ]; then
    rtl_dir=$(realpath "${RTL_DIR:-$ROOT/rtl}")
    compgen -G "$rtl_dir/*.v" >/dev/null || fail "no RTL in $rtl_dir"
    echo "bist_defects: RTL from $rtl_dir"
    defines=("-DULRX_LANES=$LANES")
    {
        echo "$ROOT/tests/bist/ulrx_bist_tb.sv"
        ls "$rtl_dir"/*.v
        macro_model_lines
        ls "$ROOT"/tb/cells/*.v
    } >"$list"
else
    [ -f "$target" ] || fail "no netlist $target"
    netlist=$(realpath "$target")
    echo "bist_defects: netlist $netlist"
    check_netlist_srams "$netlist"
    {
        echo "$ROOT/tests/bist/ulrx_bist_tb.sv"
        echo "$netlist"
        macro_model_lines
        kit_model_lines "$work/kit_shells.v"
    } >"$list"
fi

# Take the memories to test, all of the level's by default
ids=("$@")
if [ ${#ids[@]} -eq 0 ]; then
    ids=($(seq 0 $((SRAMS - 1))))
fi
for id in "${ids[@]}"; do
    [[ $id =~ ^[0-9]+$ ]] && [ "$id" -lt "$SRAMS" ] || fail "no memory $id in level $LEVEL (ids 0 to $((SRAMS - 1)))"
done

# Describe memory ID by the numbering of the memory test
# Bank 2 x carrier + parity takes its own number, and lane l's stage-s delay line
# takes 8 x LANES + 5 x l + s - 1. Sets instance, macro, width and words.
describe_memory() {
    local id=$1 banks=$((8 * LANES))
    if [ "$id" -lt "$banks" ]; then
        instance="u_bank_c$((id / 2))_p$((id % 2)).u_sram.u_macro"
        macro=fakeram7_256x256 width=256 words=256
        return
    fi
    local lane=$(((id - banks) / 5)) stage=$(((id - banks) % 5 + 1))
    case $stage in
        1) instance="u_lane$lane.u_stage1.g_stage1.u_sram.u_macro" macro=fakeram_256x128 width=128 words=256 ;;
        2) instance="u_lane$lane.u_stage2.g_stage2.u_sram.u_macro" macro=fakeram_256x64 width=64 words=256 ;;
        3) instance="u_lane$lane.u_stage3.g_stage3.u_sram.u_macro" macro=fakeram7_128x64 width=64 words=128 ;;
        *) instance="u_lane$lane.u_stage$stage.u_regfile.u_macro" macro=fakeregfile_64x64 width=64 words=64 ;;
    esac
}

cases=0
misses=()

# Run one case and judge it from the bench's lines
# A case passes only with the bench's pass line, exactly one planted defect in
# the named instance, or none in the case without a defect, and a parsed result.
run_case() {
    local name=$1 expect=$2
    shift 2
    local log=$work/$name.log status=0 planted result details verdict=PASS reason=""
    cases=$((cases + 1))
    timeout "$SIM_TIMEOUT" "$ROOT/tools/simulate.sh" ulrx_bist_tb "$seed" "$list" "+lanes=$LANES" "${defines[@]}" "$@" \
        >"$log" 2>&1 || status=$?
    planted=$(grep -c ": defect planted," "$log" || true)
    result=$(grep -oE "^bist: done [01xz] after [0-9]+ cycles, fail [01xz], fail id [0-9xz]+" "$log" | sed 's/^bist: //' || true)
    if [ "$status" -eq 124 ]; then
        reason="timed out after $SIM_TIMEOUT s"
    elif [ "$status" -ne 0 ]; then
        reason="simulation exited with $status"
    elif [ -z "$result" ]; then
        reason="no result line"
    elif ! grep -q "^BIST PASS" "$log"; then
        reason="no BIST PASS line"
    fi
    if [ "$expect" = none ] && [ "$planted" -ne 0 ]; then
        reason="${reason:+$reason, }$planted defects planted"
    elif [ "$expect" != none ] && [ "$planted" -ne 1 ]; then
        reason="${reason:+$reason, }$planted defects planted, not 1"
    elif [ "$expect" != none ] && ! grep ": defect planted," "$log" | grep -qF "$instance:"; then
        reason="${reason:+$reason, }defect planted outside $instance"
    fi
    if [ -n "$reason" ]; then
        verdict="MISS ($reason)"
        misses+=("$name: ${result:-no result}, $reason")
    fi
    echo "bist_defects: $name: ${result:-no result}: $verdict"

    # Show the bench's account of a miss, or the end of the log without one
    if [ -n "$reason" ]; then
        details=$(grep -E "^bist: |Error|ERROR|error:" "$log" | grep -vE "cycles, fail [01]$|out of reset|start raised" || true)
        [ -n "$details" ] || details=$(tail -3 "$log")
        echo "$details" | head -8 | sed 's/^/    /'
    fi
}

echo "bist_defects: $SRAMS memories, ${#ids[@]} to test, seed $seed, logs in $work"

# Check the test without a defect
run_case no_defect none

# Plant three stuck bits in each memory in turn
# Bit 0 is stuck at 1 and the top bit at 0 in every word. A third bit, which
# moves with the id across the compare slices of the word, is stuck in one word
# at a value that alternates with the id. DEFECT_BITS=all sticks every bit of
# the word at 1 and then at 0 in every word instead.
for id in "${ids[@]}"; do
    describe_memory "$id"
    echo "bist_defects: memory $id is $instance ($macro)"
    if [ "${DEFECT_BITS:-}" = all ]; then
        for bit in $(seq 0 $((width - 1))); do
            for value in 1 0; do
                run_case "m${id}_bit${bit}_at$value" "$id" "+memory_defect=$instance" "+defect_bit=$bit" \
                    "+defect_value=$value" "+expect_fail_id=$id"
            done
        done
        continue
    fi
    run_case "m${id}_bit0_at1" "$id" "+memory_defect=$instance" +defect_bit=0 +defect_value=1 "+expect_fail_id=$id"
    run_case "m${id}_bit$((width - 1))_at0" "$id" "+memory_defect=$instance" "+defect_bit=$((width - 1))" \
        +defect_value=0 "+expect_fail_id=$id"
    bit=$(((37 * id + 21) % width))
    word=$(((61 * id + 5) % words))
    run_case "m${id}_bit${bit}_at$((id % 2))_word$word" "$id" "+memory_defect=$instance" "+defect_bit=$bit" \
        "+defect_value=$((id % 2))" "+defect_address=$word" "+expect_fail_id=$id"
done

# Report the misses
echo "bist_defects: $cases cases, $((cases - ${#misses[@]})) passed, ${#misses[@]} missed"
if [ ${#misses[@]} -ne 0 ]; then
    for miss in "${misses[@]}"; do
        echo "bist_defects: missed $miss"
    done
    fail "${#misses[@]} of $cases cases missed ($LEVEL, $target)"
fi
echo "bist_defects: PASS ($LEVEL, $target, $cases cases)"
