#!/usr/bin/env bash
# Integration checks
set -u
cd "$(dirname "$0")/.."

# Run the levels side by side, each in two tracks on pinned threads
# The function sign-off and the layout of a level run at once, because
# either alone takes most of the half hour that CI aims at. make ci exports
# the default level's LEVEL and LANES, which would override the other
# level's in every make call below.
unset LEVEL LANES RTL_FILES
levels=${CI_LEVELS:-ulrx ulrx_dual}
threads=${CI_THREADS:-4}
function_jobs=${CI_FUNCTION_JOBS:-3}
build_root=${CI_BUILD:-build}
signoff_root=${CI_SIGNOFF:-build/signoff/ci}
step_timeout=${CI_STEP_TIMEOUT:-2400}
results=$build_root/ci
rm -rf "$results"
mkdir -p "$results"
echo "ci: levels $levels; each on $function_jobs function jobs and $threads layout threads"
echo "ci: builds in $build_root, reports in $signoff_root-*, step time-out $step_timeout s"

# Run one step of a level, log it, record it
step() {
    local level=$1 name=$2
    shift 2
    local log=$results/${level}_$name.log
    local start=$SECONDS
    local status=0
    echo "ci: $level: $name: $*"
    timeout "$step_timeout" "$@" >"$log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))
    if [ "$status" -eq 0 ]; then
        echo "$name pass $seconds" >>"$results/$level.steps"
        echo "ci: $level: $name: pass ($seconds s)"
        return 0
    fi
    if [ "$status" -eq 124 ]; then
        echo "ci: time-out after $step_timeout s" >>"$log"
    fi
    echo "$name FAIL $seconds" >>"$results/$level.steps"
    echo "ci: $level: $name: FAIL, exit $status ($seconds s), last lines of $log:"
    tail -n 25 "$log" | sed "s/^/    $level: /"
    return 1
}

# Check function: model and lane once, then the level's sign-off, reset check and memory defects
function_track() {
    local level=$1
    local build=$build_root/$level

    if [ "$level" = ulrx ]; then
        step "$level" model make --no-print-directory model
        step "$level" lane env LANE_TEST_BUILD="$build_root/lanetest" bash tests/run_lane_test.sh
    fi

    step "$level" function signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage \
        -j "$function_jobs" --out "$signoff_root-function-$level"

    step "$level" xprop env CHECK_DIR="$build/checks" bash scripts/xprop_check.sh "$level" rtl
    step "$level" backlog env CHECK_DIR="$build/checks" bash scripts/backlog_check.sh "$level"

    step "$level" bist-defects env CHECK_DIR="$build/checks" bash scripts/bist_defects.sh "$level" rtl

    echo done >"$results/$level.function.done"
}

# Lay out the level at full size and hold it to its gates
layout_track() {
    local level=$1
    local build=$build_root/$level
    local logs=$build/logs
    local make_level=(make --no-print-directory LEVEL="$level" BUILD="$build" NUM_THREADS="$threads")

    # Run the flow through detailed routing and fill
    step "$level" flow "${make_level[@]}" final

    # Hold the placed design to the floorplan and scan targets
    step "$level" floorplan "${make_level[@]}" check

    # Hold the placed and final slack to the pending list
    step "$level" placed-slack python3 scripts/check_stage.py "$level" "$logs/3_place.log" signoff/pending --setup-only
    step "$level" final-slack python3 scripts/check_stage.py "$level" "$logs/6_final.log" signoff/pending

    # Check constraints and taps on the placed design
    step "$level" early "${make_level[@]}" early EARLY_OUT="$signoff_root-early-$level"

    # Prove the last netlist equal to the RTL
    step "$level" equivalence "${make_level[@]}" equivalence

    echo done >"$results/$level.layout.done"
}

pids=()
for level in $levels; do
    function_track "$level" &
    pids+=($!)
    layout_track "$level" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Count the steps, and fail a track that stopped before its end
passed=0
failed=0
failures=()
echo "ci: summary"
for level in $levels; do
    if [ -f "$results/$level.steps" ]; then
        while read -r name result seconds; do
            printf 'ci:   %-10s %-13s %-5s %5d s\n' "$level" "$name" "$result" "$seconds"
            if [ "$result" = pass ]; then
                passed=$((passed + 1))
            else
                failed=$((failed + 1))
                failures+=("$level/$name")
            fi
        done <"$results/$level.steps"
    fi
    for track in function layout; do
        if [ ! -f "$results/$level.$track.done" ]; then
            echo "ci:   $level: the $track track stopped before its last step"
            failed=$((failed + 1))
            failures+=("$level/$track-track")
        fi
    done
done
echo "ci: $SECONDS s in all; failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
