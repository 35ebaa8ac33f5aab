# Shared steps of the simulation checks

STDCELL=/opt/orfs/flow/platforms/asap7/verilog/stdcell
ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
MACRO_MODELS=${MACRO_MODELS:-$ROOT/tb/macros}
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}

fail() {
    echo "$CHECK_NAME: FAIL: $*" >&2
    exit 1
}

# Take the level's lane count from its design description
# A description without the ULRX_LANES define builds the RTL's default of
# one lane.
level_lanes() {
    python3 - "$ROOT" "$ROOT/signoff/$1.toml" <<'PYTHON'
import json
import sys
import tomllib
from pathlib import Path

root, config = Path(sys.argv[1]), Path(sys.argv[2])
with open(config, "rb") as stream:
    design = tomllib.load(stream).get("design")
if not design:
    sys.exit(f"{config} names no design description")
defines = json.loads((root / design).read_text()).get("defines") or {}
print(int(defines.get("ULRX_LANES", 1)))
PYTHON
}

# Set the level, its lanes, build folder and work folder
# LANES from the make command line must agree with the level.
start_level() {
    LEVEL=${1:-}
    [ -n "$LEVEL" ] || fail "no level given (ulrx or ulrx_dual)"
    [ -f "$ROOT/signoff/$LEVEL.toml" ] || fail "no level $LEVEL (no signoff/$LEVEL.toml)"
    local lanes
    lanes=$(level_lanes "$LEVEL") || fail "cannot read the lane count of level $LEVEL"
    if [ -n "${LANES:-}" ] && [ "$LANES" != "$lanes" ]; then
        fail "LANES=$LANES in the environment, but level $LEVEL is built with LANES=$lanes"
    fi
    LANES=$lanes
    BUILD=${BUILD:-build/$LEVEL}
    CHECK_DIR=${CHECK_DIR:-$(cd "$ROOT" && realpath -m "$BUILD/checks")}

    # Count eight history banks and five delay-line memories a lane
    SRAMS=$((13 * LANES))
    echo "$CHECK_NAME: level $LEVEL (LANES=$LANES), $SRAMS SRAMs"
}

# Demand the level's SRAM count in a netlist
check_netlist_srams() {
    local netlist=$1 count
    count=$(grep -cE '^\s*(fakeram|fakeregfile)\w*\s+\S+\s*\(' "$netlist" || true)
    if [ "$count" -ne "$SRAMS" ]; then
        fail "$netlist has $count SRAMs, level $LEVEL has $SRAMS"
    fi
    echo "$CHECK_NAME: $count SRAMs in $netlist"
}

# List the kit's cell models and the Vt shells over them
kit_model_lines() {
    local shells=$1
    python3 "$ROOT/scripts/kit_cell_shells.py" "$shells" >&2 || fail "cell shells not written"
    echo "$shells"
    for model in "$STDCELL"/asap7sc7p5t_*_RVT_TT_*.v "$STDCELL/empty.v"; do
        [ -f "$model" ] || fail "missing kit model $model"
        echo "$model"
    done
}

# List one model for each macro that the netlist or RTL uses
macro_model_lines() {
    local macro
    for macro in fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64; do
        if [ -f "$MACRO_MODELS/$macro.v" ]; then
            echo "$MACRO_MODELS/$macro.v"
        elif [ -f "$MACRO_MODELS/$macro.sv" ]; then
            echo "$MACRO_MODELS/$macro.sv"
        else
            fail "no model of $macro in $MACRO_MODELS"
        fi
    done
}

# Run one simulation and demand its pass line
run_simulation() {
    local top=$1 seed=$2 list=$3 log=$4 pass=$5
    shift 5
    echo "$CHECK_NAME: simulating $top, seed $seed, log $log"
    local status=0
    timeout "$SIM_TIMEOUT" "$ROOT/tools/simulate.sh" "$top" "$seed" "$list" "$@" >"$log" 2>&1 || status=$?
    grep -E "^($CHECK_NAME|scan|bist|xprop):|PASS|FAIL|[Ee]rror" "$log" | head -60
    if [ "$status" -eq 124 ]; then
        fail "simulation timed out after $SIM_TIMEOUT s"
    fi
    if [ "$status" -ne 0 ]; then
        fail "simulation exited with $status"
    fi
    grep -q "^$pass" "$log" || fail "no $pass line in $log"
}
