#!/usr/bin/env bash
# fft_lane unit test
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${LANE_TEST_BUILD:-/var/cache/ulrx/lanetest}
seed=${LANE_TEST_SEED:-1}
mkdir -p "$build"

# check the inputs
for file in "$root/rtl/fft_lane.v" "$root/tb/lane/lane_tb.sv" "$root/tests/cases/lane_cases.hex"; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        echo "BENCH FAIL"
        exit 1
    fi
done
cells=()
if [ -d "$root/tb/cells" ]; then
    cells=(-y "$root/tb/cells")
fi

# build with every module found by name in rtl, tb/macros and tb/cells
echo "building lane_tb in $build"
verilator --binary --timing -j 4 --assert \
    --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-TIMESCALEMOD \
    --top-module lane_tb -Mdir "$build/obj" \
    -y "$root/rtl" -y "$root/tb/macros" "${cells[@]}" \
    "$root/tb/lane/lane_tb.sv" > "$build/build.log" 2>&1
status=$?
grep -c '^%Warning' "$build/build.log" | sed 's/^/build warnings: /'
if [ $status -ne 0 ] || [ ! -x "$build/obj/Vlane_tb" ]; then
    grep -E '^%Error' "$build/build.log" | head -20
    echo "build failed, see $build/build.log"
    echo "BENCH FAIL"
    exit 1
fi

# run with random initial register values
echo "running lane_tb, seed $seed"
timeout 1200 "$build/obj/Vlane_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +cases="$root/tests/cases" "$@" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
    echo "simulation exited with status $status"
    exit 1
fi
grep -q '^BENCH PASS' "$build/run.log"
