#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# Usage: tools/equivalence.sh NETLIST WORK_DIR
# Reads DESIGN, LANES, NUM_THREADS, PLATFORM_DIR, RTL_FILES and BUILD_DIR from
# the environment, as the Makefile exports them. Exits 0 only on a proof.
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: tools/equivalence.sh NETLIST WORK_DIR" >&2
    exit 2
fi
budget_s=${EQ_BUDGET_S:-3600}
threads=$(( ${NUM_THREADS:-8} < 8 ? ${NUM_THREADS:-8} : 8 ))
stages=$BUILD_DIR/1_synth_stages
scan_outputs=test_scan_out

for input in "$1" "$stages"; do
    if [ ! -e "$input" ]; then
        echo "equivalence: FAIL, $input is missing" >&2
        exit 1
    fi
done
netlist=$(realpath "$1")

# Work in the real folder, inputs one below
# The checker refuses a path through a symbolic link and inputs in its own
# working folder, and build is a link into the cache.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"
cd "$work"
exec > >(tee "$work/equivalence.log") 2>&1
echo "equivalence: $netlist against the RTL of $DESIGN (LANES=$LANES) in $work"

# List the slow corner libraries as synthesis reads them
lib_dir=$PLATFORM_DIR/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    for kind in AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz \
                OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib \
                SIMPLE_%s_SS_nldm_211120.lib.gz; do
        libraries+=("$lib_dir/asap7sc7p5t_$(printf "$kind" "$vt")")
    done
done
for macro in fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64; do
    libraries+=("$lib_dir/$macro.lib")
done

# Write the reference without the scan outputs
# The scan chains exist only in layout, so the RTL ties test_scan_out to 0
# and the netlist drives it from the last flop of each chain.
echo "equivalence: writing the reference"
lib_flags=()
for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$library")
done
read -ra rtl_files <<< "$RTL_FILES"
"${GATESYN:-gatesyn}" ref --top "$DESIGN" -D "ULRX_LANES=$LANES" "${lib_flags[@]}" \
    --remove-port "$scan_outputs" --threads "$threads" \
    --findings inputs/reference.findings -o inputs/reference.v "${rtl_files[@]}" > reference.log 2>&1 || {
    tail -20 reference.log
    echo "equivalence: FAIL, the reference could not be written"
    exit 1
}
echo "equivalence: reference findings by kind"
awk '{print $1}' inputs/reference.findings | sort | uniq -c

# Copy the netlist without the scan outputs and physical-only cells
# The scan-out nets stay as wires, so the last flop of each chain keeps its
# load. Fillers and taps have no pins and no function.
echo "equivalence: copying the netlist"
python3 - "$netlist" inputs/netlist.v "$DESIGN" "$scan_outputs" <<'EOF'
import re
import sys

source, target, top, port = sys.argv[1:]
text = open(source).read()
start = re.search(r'^module\s+%s\s*\(' % re.escape(top), text, re.M)
if not start:
    sys.exit(f"equivalence: no module {top} in {source}")
end = text.index(');', start.end())
header = text[start.start():end]
header, in_list = re.subn(r',\s*%s\b|\b%s\s*,' % (port, port), '', header, count=1)
body = text[end:]
body, declared = re.subn(r'^(\s*)output(\s+\[\d+:\d+\]\s+%s\s*;)' % port, r'\1wire\2', body, count=1, flags=re.M)
if in_list != 1 or declared != 1:
    sys.exit(f"equivalence: no output {port} in {source}")
body, dropped = re.subn(r'^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);\n', '', body, flags=re.M)
open(target, 'w').write(text[:start.start()] + header + body)
print(f"equivalence: {port} made a wire, {dropped} physical-only cells dropped")
EOF

# Copy the synthesis stages that guide the search
cp -r "$stages" inputs/stages

# Write the job
# Turn the control rule off because the block has two clocks. Glitches on
# clocks and resets and the clock crossings are then left to sign-off. The
# reference has x where a read passes the end of an array (see
# reference.findings), so an x there may take any value.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > inputs/job.yaml <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'rx_clk']
control_rule: off
constants: {test_scan_en: 0, test_mode: 0}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $budget_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run the check
echo "equivalence: running on $threads threads, wall budget $budget_s s"
started=$SECONDS
status=0
"${EQCHECK:-eqcheck}" --config inputs/job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -m1 'Verdict:' eqcheck.out | sed 's/^.*Verdict: //' || true)
if [ "$status" -ne 0 ]; then
    grep -v 'Verdict:' eqcheck.out | tail -20
fi
echo "equivalence: verdict: ${verdict:-none given}"
echo "equivalence: exit $status after $(( SECONDS - started )) s, report in $work/report.json"

# Pass on a proof alone
# Exit 2 (no answer) can hide a real difference, so it fails like 1.
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL"
    exit "$status"
fi
echo "equivalence: PASS"
