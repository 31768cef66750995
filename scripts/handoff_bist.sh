#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff_bist.sh: memory BIST run on the final netlists
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: SIM_COMMAND='...' $0 --top-netlist FILE --slice-netlist FILE [--seeds 'N ...']" >&2
    echo "       [--sources DIR] [--macro-models DIR] [--plusargs 'PLUSARGS'] [--fault 'PLUSARGS']" >&2
    echo "       [--out DIR] [--time-limit SECONDS]" >&2
    exit 2
}

top_netlist=build/top/final.v
slice_netlist=build/slice/final.v
sources=.
macro_models=
fault=
plusargs=
seeds="1 2 3"
out_dir=build/own-sims/bist_netlist
time_limit=1800
while (($# > 0)); do
    case $1 in
        --top-netlist)   top_netlist=$2; shift 2 ;;
        --slice-netlist) slice_netlist=$2; shift 2 ;;
        --sources)       sources=$2; shift 2 ;;
        --macro-models)  macro_models=$2; shift 2 ;;
        --plusargs)      plusargs=$2; shift 2 ;;
        --fault)         fault=$2; shift 2 ;;
        --seeds)         seeds=$2; shift 2 ;;
        --out)           out_dir=$2; shift 2 ;;
        --time-limit)    time_limit=$2; shift 2 ;;
        *)               usage ;;
    esac
done

fail() {
    echo "BIST-NETLIST FAIL: $*"
    exit 1
}

[[ -n ${SIM_COMMAND:-} ]] || fail "SIM_COMMAND is not set; run 'make bist-netlist'"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set, so the cell models cannot be found"
root=${sources%/}/
[[ $root == ./ ]] && root=
macro_models=${macro_models:-${root}model/macros}
bench=${root}tb/tisza_rbl_tb.sv
reference=${root}model/rbl_ref_pkg.sv
for file in "$top_netlist" "$slice_netlist" "$macro_models/fakeram_256x128.v" "$macro_models/fakeram7_128x64.v" \
    "$bench" "$reference"; do
    [[ -s $file ]] || fail "missing input $file"
done

# Both levels must be netlists: the top holds eight slice instances and
# no module of the RTL, and the slice holds its eight SRAMs
grep -q '^module tisza_rbl\b' "$top_netlist" || fail "$top_netlist holds no module tisza_rbl"
grep -q '^module rbl_slice\b' "$slice_netlist" || fail "$slice_netlist holds no module rbl_slice"
slices=$(grep -cE '^\s*rbl_slice\s+u_slice[0-7]\b' "$top_netlist")
((slices == 8)) || fail "$top_netlist instantiates $slices slices, 8 expected"
srams=$(grep -cE '^\s*fakeram(7_128x64|_256x128)\s' "$slice_netlist")
((srams == 8)) || fail "$slice_netlist instantiates $srams SRAMs, 8 expected"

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

# No RTL folder is searched, so a module that the netlists lack stops
# the compile instead of being taken from the RTL
file_list=$out_dir/run.f
{
    echo "-y $macro_models"
    echo "+libext+.v"
    printf '%s\n' "${models[@]}"
    echo "$top_netlist"
    echo "$slice_netlist"
    echo "$reference"
    echo "$bench"
} > "$file_list"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# A planted fault needs SRAM models with the fault option, and the run
# must then fail on the slice that holds it
read -r -a fault_args <<< "$fault"
read -r -a entry_args <<< "$plusargs"
echo "Memory BIST on $top_netlist with $slice_netlist in all eight slices${plusargs:+ ($plusargs)}"
[[ -z $fault ]] || echo "Planted SRAM fault: $fault"
status=0
for seed in $seeds; do
    command_line=${SIM_COMMAND//\{files\}/$file_list}
    command_line=${command_line//\{top\}/tisza_rbl_tb}
    command_line=${command_line//\{seed\}/$seed}
    log=$out_dir/bist_seed$seed.log
    echo "$command_line +test=bist +seed=$seed${plusargs:+ $plusargs}${fault:+ $fault}" > "$out_dir/bist_seed$seed.cmd"
    start=$SECONDS
    timeout "$time_limit" $command_line +test=bist +seed="$seed" "${entry_args[@]}" "${fault_args[@]}" > "$log" 2>&1
    result=$?
    seconds=$((SECONDS - start))
    summary=$(grep -m1 '^run bist:' "$log")
    if ((result == 124)); then
        echo "  seed $seed: FAIL, time-out after $time_limit s ($log)"
        status=1
    elif [[ -n $fault ]] && ! grep -q '^sram fault: ' "$log"; then
        echo "  seed $seed: FAIL, the models in $macro_models planted no fault ($log)"
        status=1
    elif ((result != 0)) || ! grep -q '^BENCH PASS' "$log"; then
        echo "  seed $seed: FAIL, simulator exit $result ($log)"
        grep -E 'error|fail|bist reads' "$log" | head -10 | sed 's/^/    /'
        status=1
    else
        echo "  seed $seed: PASS in $seconds s, ${summary#run bist: }"
    fi
done
((status == 0)) || fail "see the runs above"
echo "BIST-NETLIST PASS: 64 SRAMs in 8 slices, seeds $seeds"
