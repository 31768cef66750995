#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift.sh: shift a pattern through every scan chain
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: SIM_COMMAND='...' $0 slice|top [--netlist FILE] [--chains FILE]" >&2
    echo "       [--slice-netlist FILE] [--slice-chains FILE] [--out DIR] [--time-limit SECONDS]" >&2
    exit 2
}

(($# > 0)) || usage
level=$1
shift
case $level in
    slice) netlist=build/slice/final.v; chains=build/slice/scan_chains.txt ;;
    top)   netlist=build/top/final.v;   chains=build/top/scan_chains.txt ;;
    *)     usage ;;
esac
slice_netlist=build/slice/final.v
slice_chains=build/slice/scan_chains.txt
out_dir=build/own-sims/scan_$level
time_limit=3600
while (($# > 0)); do
    case $1 in
        --netlist)       netlist=$2; shift 2 ;;
        --chains)        chains=$2; shift 2 ;;
        --slice-netlist) slice_netlist=$2; shift 2 ;;
        --slice-chains)  slice_chains=$2; shift 2 ;;
        --out)           out_dir=$2; shift 2 ;;
        --time-limit)    time_limit=$2; shift 2 ;;
        *)               usage ;;
    esac
done

fail() {
    echo "SCAN-SHIFT FAIL ($level): $*"
    exit 1
}

if [[ -z ${SIM_COMMAND:-} ]]; then
    fail "SIM_COMMAND is not set; run 'make scan-shift-$level'"
fi
if [[ -z ${FLOW_HOME:-} ]]; then
    fail "FLOW_HOME is not set, so the cell models cannot be found"
fi
inputs=("$netlist" "$chains")
if [[ $level == top ]]; then
    inputs+=("$slice_netlist" "$slice_chains")
fi
for file in "${inputs[@]}"; do
    [[ -s $file ]] || fail "missing input $file"
done

# ------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------

# chain_length FILE CHAIN: the length that the chain order file gives,
# and 1 where its links invert (QN), else 0
chain_length() {
    awk -v chain="$2" '$1 == "chain" && $2 == chain && $5 == "length" { print $6, ($7 == "inverting"); found = 1 }
                       END { exit !found }' "$1"
}

# scan_flops FILE: scan flops instantiated in a netlist
scan_flops() {
    grep -cE '^\s*SDFH[A-Za-z0-9_]+\s' "$1"
}

plusargs=()
declare -A lengths
if [[ $level == slice ]]; then
    for chain in 0 1; do
        lengths[$chain]=$(chain_length "$chains" $chain) || fail "chain $chain is not in $chains"
    done
    listed=$((${lengths[0]% *} + ${lengths[1]% *}))
    present=$(scan_flops "$netlist")
    ((listed == present)) || fail "$chains lists $listed scan flops, $netlist holds $present"
    tb_file=tests/scan_shift/slice_scan_tb.sv
    tb_top=slice_scan_tb
else
    # Chains 2c and 2c+1 run through slice c, 16 and 17 through the top
    for chain in 0 1; do
        length=$(chain_length "$slice_chains" $chain) || fail "chain $chain is not in $slice_chains"
        for slice in 0 1 2 3 4 5 6 7; do
            lengths[$((2 * slice + chain))]=$length
        done
    done
    for chain in 16 17; do
        lengths[$chain]=$(chain_length "$chains" $chain) || fail "chain $chain is not in $chains"
    done
    listed=$((${lengths[16]% *} + ${lengths[17]% *}))
    present=$(scan_flops "$netlist")
    ((listed == present)) || fail "$chains lists $listed scan flops, $netlist holds $present"
    listed=$((${lengths[0]% *} + ${lengths[1]% *}))
    present=$(scan_flops "$slice_netlist")
    ((listed == present)) || fail "$slice_chains lists $listed scan flops, $slice_netlist holds $present"
    tb_file=tests/scan_shift/top_scan_tb.sv
    tb_top=top_scan_tb
fi
for chain in "${!lengths[@]}"; do
    read -r length inverting <<< "${lengths[$chain]}"
    plusargs+=("+chain$chain=$length" "+invert$chain=$inverting")
done

# ------------------------------------------------------------------
# Cell models and file list
# ------------------------------------------------------------------

# The kit's models name the RVT cells only, so the LVT and SLVT ones
# are copies under the other suffixes, made outside the repository
mkdir -p "$out_dir/models"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=()
for source in "$cell_dir"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    [[ -f $source ]] || fail "missing cell model $source"
    models+=("$source")
    for flavor in L SL; do
        copy=$out_dir/models/$(basename "$source" .v)_$flavor.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$source" > "$copy"
        models+=("$copy")
    done
done
models+=("$cell_dir/empty.v")

file_list=$out_dir/run.f
{
    echo "-f tests/scan_shift/files.f"
    printf '%s\n' "${models[@]}"
    echo "$netlist"
    [[ $level == top ]] && echo "$slice_netlist"
    echo "$tb_file"
} > "$file_list"

command_line=${SIM_COMMAND//\{files\}/$file_list}
command_line=${command_line//\{top\}/$tb_top}
command_line=${command_line//\{seed\}/1}

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

log=$out_dir/scan_shift.log
echo "$command_line ${plusargs[*]}" > "$out_dir/run.cmd"
start=$SECONDS
timeout "$time_limit" $command_line "${plusargs[@]}" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

echo "Scan shift of $level: $netlist$([[ $level == top ]] && echo " with $slice_netlist") ($seconds s, log $log)"
awk '/^chain  shifts/ || ($1 ~ /^[0-9]+$/ && / (PASS|FAIL)/)' "$log" | sed 's/^/  /'
if ((status == 124)); then
    fail "time-out after $time_limit s"
elif ((status != 0)); then
    grep -iE 'error' "$log" | head -10 | sed 's/^/    /'
    fail "simulator exit $status"
elif ! grep -q '^SCAN-SHIFT PASS' "$log"; then
    fail "no pass line in $log"
fi
grep '^SCAN-SHIFT PASS' "$log" | sed "s/^SCAN-SHIFT PASS/SCAN-SHIFT PASS ($level)/"
