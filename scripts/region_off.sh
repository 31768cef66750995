#!/usr/bin/env bash
# ------------------------------------------------------------------
# region_off.sh: four-state runs with the region unpowered
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: SIM_COMMAND='...' $0 [--rtl DIR] [--out DIR] [--seeds 'N ...'] [--time-limit SECONDS]" >&2
    exit 2
}

rtl_dir=rtl
out_dir=build/own-sims/region_off
seeds=1
time_limit=900
while (($# > 0)); do
    case $1 in
        --rtl)        rtl_dir=$2; shift 2 ;;
        --out)        out_dir=$2; shift 2 ;;
        --seeds)      seeds=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        *)            usage ;;
    esac
done

# The simulator's command line comes from the make include, with {files},
# {top} and {seed} left for this script to fill in
if [[ -z ${SIM_COMMAND:-} ]]; then
    echo "REGION-OFF FAIL: SIM_COMMAND is not set; run 'make region-off'"
    exit 1
fi
if [[ -z ${seeds// /} ]]; then
    echo "REGION-OFF FAIL: no seed given"
    exit 1
fi
if [[ ! -f $rtl_dir/top/tisza_rbl.v || ! -f $rtl_dir/top/rbl_region.v ]]; then
    echo "REGION-OFF FAIL: no top RTL under $rtl_dir"
    exit 1
fi

# ------------------------------------------------------------------
# Region hooks and file list
# ------------------------------------------------------------------

mkdir -p "$out_dir"
if ! python3 tests/region_off/region_hooks.py --rtl "$rtl_dir" --out "$out_dir/region_hooks.svh"; then
    echo "REGION-OFF FAIL: region hooks could not be written"
    exit 1
fi

# An RTL folder other than rtl/ is searched first, so its modules win
file_list=$out_dir/run.f
{
    echo "+incdir+$out_dir"
    if [[ $rtl_dir != rtl ]]; then
        echo "-y $rtl_dir/common"
        echo "-y $rtl_dir/slice"
        echo "-y $rtl_dir/top"
    fi
    echo "-f tests/region_off/files.f"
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

echo "Region-off runs of $rtl_dir"
printf '  %-10s %4s  %-32s %6s  %s\n' run seed result time log
printf '  %s\n' "${results[@]}"
if ((failed > 0)); then
    echo "REGION-OFF FAIL: $failed of ${#results[@]} runs failed"
    exit 1
fi
echo "REGION-OFF PASS: ${#results[@]} runs"
