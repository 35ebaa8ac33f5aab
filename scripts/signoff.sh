#!/usr/bin/env bash
# Sign-off from a clean build
set -u
cd "$(dirname "$0")/.."

level=${LEVEL:-ulrx}
build=${BUILD:-build/$level}
config=signoff/$level.toml
report=build/signoff/$level
logs=$build/logs
summary=()
failed=0

# Take the job count from make, which sets it by level
if [ -z "${SIGNOFF_JOBS:-}" ]; then
    echo "signoff: FAIL: SIGNOFF_JOBS is not set, run make signoff LEVEL=$level"
    exit 1
fi
jobs=$SIGNOFF_JOBS

# Refuse a build folder other than the one the configuration judges
# The sign-off command reads the layout from the paths in its configuration,
# so a rebuild anywhere else would leave it judging an old build.
judged=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["def"])' "$config") || {
    echo "signoff: FAIL: cannot read the layout path from $config"
    exit 1
}
if [ "$(realpath -m "$(dirname "$judged")")" != "$(realpath -m "$build")" ]; then
    echo "signoff: FAIL: $config judges $judged, not a layout in $build"
    exit 1
fi
echo "signoff: level $level, build $build, $config on $jobs jobs"

# Run one step, log it and keep its summary line
step() {
    local name=$1
    shift
    local log=$logs/signoff_$name.log
    local start=$SECONDS
    local result=pass
    echo "signoff: $name: $*"
    "$@" >"$log" 2>&1 || result=FAIL
    local detail
    detail=$(grep -E "^(SIGNOFF |[a-z]+: (PASS|FAIL)|(SCAN|BIST|XPROP) (PASS|FAIL))" "$log" | tail -n 1)
    if [ "$result" = FAIL ]; then
        failed=$((failed + 1))
        tail -n 20 "$log" | sed 's/^/    /'
    fi
    summary+=("$(printf '%-9s %-5s %6d s  %s' "$name" "$result" $((SECONDS - start)) "${detail:-see $log}")")
    echo "signoff: $name: $result ($((SECONDS - start)) s)"
}

# Demand the verdict PASS, since OPEN also exits 0
# SIGNOFF_ARGS adds options such as --record.
signoff_command() {
    signoff run "$config" -j "$jobs" --out "$report" ${SIGNOFF_ARGS:-}
    local status=$?
    [ "$status" -eq 0 ] || return "$status"
    tail -n 1 "$logs/signoff_command.log" | grep -q "^SIGNOFF PASS"
}

# Empty the build folder
start=$SECONDS
make --no-print-directory clean-build LEVEL="$level" BUILD="$build"
mkdir -p "$logs"
summary+=("$(printf '%-9s %-5s %6d s  %s' clean pass $((SECONDS - start)) "$build emptied")")

# Build the layout to GDS
step flow make --no-print-directory gds LEVEL="$level" BUILD="$build"

# Run the sign-off command
step command signoff_command

# Run the own checks on the final netlist and layout
step scan make --no-print-directory check-scan LEVEL="$level" BUILD="$build"
step bist make --no-print-directory check-bist LEVEL="$level" BUILD="$build"
step xprop make --no-print-directory check-xprop LEVEL="$level" BUILD="$build"
step metrics make --no-print-directory check-metrics LEVEL="$level" BUILD="$build"

# Hold the final layout to the floorplan and scan targets, and plant memory defects in its netlist
step floorplan make --no-print-directory check LEVEL="$level" BUILD="$build" CHECK_STAGE=6_final
step defects make --no-print-directory check-bist-defects LEVEL="$level" BUILD="$build"

# Write the hand-off views
step handoff make --no-print-directory handoff LEVEL="$level" BUILD="$build" IR_REPORT="$report"

echo "signoff: summary ($level)"
for line in "${summary[@]}"; do
    echo "  $line"
done
if [ "$failed" -ne 0 ]; then
    echo "signoff: FAIL: $failed of $((${#summary[@]} - 1)) steps failed"
    exit 1
fi
echo "signoff: PASS ($level)"
