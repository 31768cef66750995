#!/usr/bin/env bash
# ------------------------------------------------------------------
# region_off_netlist.sh: region-off runs on the routed top netlist
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: SIM_COMMAND='...' $0 --cells FILE [--netlist FILE] [--slice-netlist FILE]" >&2
    echo "       [--database FILE] [--out DIR] [--seeds 'N ...'] [--time-limit SECONDS]" >&2
    exit 2
}

netlist=build/top/final.v
slice_netlist=build/slice/final.v
database=build/top/final.odb
cells=
out_dir=build/own-sims/region_off_netlist
seeds=1
time_limit=600
while (($# > 0)); do
    case $1 in
        --cells)         cells=$2; shift 2 ;;
        --netlist)       netlist=$2; shift 2 ;;
        --slice-netlist) slice_netlist=$2; shift 2 ;;
        --database)      database=$2; shift 2 ;;
        --out)           out_dir=$2; shift 2 ;;
        --seeds)         seeds=$2; shift 2 ;;
        --time-limit)    time_limit=$2; shift 2 ;;
        *)               usage ;;
    esac
done

fail() {
    echo "REGION-OFF-NETLIST FAIL: $*"
    exit 1
}

if [[ -z ${SIM_COMMAND:-} ]]; then
    fail "SIM_COMMAND is not set; run 'make region-off-netlist'"
fi
if [[ -z ${FLOW_HOME:-} ]]; then
    fail "FLOW_HOME is not set, so the cell models cannot be found"
fi
[[ -n ${seeds// /} ]] || fail "no seed given"
[[ -n $cells ]] || usage
for file in "$netlist" "$slice_netlist" "$database" "$cells"; do
    [[ -s $file ]] || fail "missing input $file"
done

# The cell list must come from this database and be newer than it
listed=$(awk '$1 == "database" { print $2 }' "$cells")
if [[ $(realpath -m "$listed") != $(realpath "$database") ]]; then
    fail "$cells was read from '$listed', not from $database"
fi
[[ $cells -nt $database ]] || fail "$cells is older than $database"

# ------------------------------------------------------------------
# Cell models and netlist copy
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

# The shell takes the top's name, so the netlist's top is renamed
top_copy=$out_dir/tisza_rbl_netlist.v
sed -E '0,/^module tisza_rbl\b/s//module tisza_rbl_netlist/' "$netlist" > "$top_copy"
grep -q '^module tisza_rbl_netlist\b' "$top_copy" || fail "$netlist has no module tisza_rbl"

# ------------------------------------------------------------------
# Region hooks and file list
# ------------------------------------------------------------------

if ! python3 tests/region_off_netlist/netlist_hooks.py --cells "$cells" \
        --netlist "$netlist" --slice-netlist "$slice_netlist" --models "${models[@]}" \
        --hooks "$out_dir/region_hooks.svh" --probes "$out_dir/netlist_probes.svh"; then
    fail "region hooks could not be written"
fi

file_list=$out_dir/run.f
{
    echo "+incdir+$out_dir"
    echo "-y model/macros"
    echo "+libext+.v"
    printf '%s\n' "${models[@]}"
    echo "model/rbl_ref_pkg.sv"
    echo "$top_copy"
    echo "$slice_netlist"
    echo "tests/region_off_netlist/netlist_shell.sv"
    echo "tests/region_off/region_off_tb.sv"
} > "$file_list"

command_line=${SIM_COMMAND//\{files\}/$file_list}
command_line=${command_line//\{top\}/region_off_tb}

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

failed=0
results=()
for seed in $seeds; do
    for run in unpowered powered; do
        name=$run-$seed
        log=$out_dir/$name.log
        seeded=${command_line//\{seed\}/$seed}
        echo "$seeded +test=$run" > "$out_dir/$name.cmd"
        start=$SECONDS
        timeout "$time_limit" $seeded "+test=$run" > "$log" 2>&1
        status=$?
        seconds=$((SECONDS - start))
        if ((status == 124)); then
            verdict="FAIL (time-out after $time_limit s)"
        elif ((status != 0)); then
            verdict="FAIL (exit $status)"
        elif ! grep -q "^REGION-OFF PASS $run\$" "$log"; then
            verdict="FAIL (no pass line)"
        else
            verdict=PASS
        fi
        [[ $verdict == PASS ]] || failed=$((failed + 1))
        results+=("$(printf '%-10s %4s  %-32s %4d s  %s' "$run" "$seed" "$verdict" "$seconds" "$log")")
        if [[ $verdict != PASS ]]; then
            grep -E '^(FAIL|ERROR|.*error)' "$log" | head -10 | sed 's/^/    /'
        fi
    done
done

echo "Region-off runs of $netlist with $slice_netlist"
printf '  %-10s %4s  %-32s %6s  %s\n' run seed result time log
printf '  %s\n' "${results[@]}"
if ((failed > 0)); then
    fail "$failed of ${#results[@]} runs failed"
fi
echo "REGION-OFF-NETLIST PASS: ${#results[@]} runs"
