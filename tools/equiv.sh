#!/usr/bin/env bash
# ------------------------------------------------------------------
# equiv.sh: prove a layout netlist equal to the RTL
# ------------------------------------------------------------------
# usage: tools/equiv.sh TOP NETLIST STAGES_DIR OUT_DIR RTL_FILES...

set -euo pipefail

top=$1
netlist=$2
stages=$3
out=$4
shift 4
rtl_files=("$@")

# The checker refuses paths through a link and inputs in its own folder
mkdir -p "$out"
out=$(realpath "$out")
stages=$(realpath "$stages")
rm -rf "$out/in"
mkdir -p "$out/in"

# Libraries
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_128x64.lib")

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/ref.v" "${rtl_files[@]}" \
    > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

# Netlist copy without the scan outputs and the tap cells
python3 - "$netlist" "$out/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text, ports = re.subn(r"\n\s*scan_out,\n", "\n", text, count=1)
text, outputs = re.subn(r"\n\s*output (\[\d+:0\] )?scan_out;", r"\n wire \1scan_out;", text, count=1)
if ports != 1 or outputs != 1:
    sys.exit("equiv.sh: scan_out not found in the netlist's port list")
text = re.sub(r"\n\s*TAPCELL_ASAP7_75t_R [^;]*;", "", text)
open(sys.argv[2], "w").write(text)
PYTHON

# Job
quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: settled
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
budget_wall_s: 900
threads: 8
report_json: 'report.json'
JOB

# Only exit 0 is a proof
cd "$out"
if eqcheck --config job.yaml > equiv.log 2>&1; then
    grep -m1 'Verdict' equiv.log
else
    status=$?
    tail -5 equiv.log
    echo "equiv.sh: no proof (exit $status)"
    exit 1
fi
