#!/usr/bin/env bash
# ------------------------------------------------------------------
# review_slice_inputs.sh: review run with the slice input driver
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: SIM_COMMAND='...' $0 [--out DIR] [--seeds 'N ...'] [--time-limit SECONDS]" >&2
    exit 2
}

out_dir=build/own-sims/review_slice_inputs
seeds="1 2 3"
time_limit=600
while (($# > 0)); do
    case $1 in
        --out)        out_dir=$2; shift 2 ;;
        --seeds)      seeds=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        *)            usage ;;
    esac
done

if [[ -z ${SIM_COMMAND:-} ]]; then
    echo "REVIEW-SLICE-INPUTS FAIL: SIM_COMMAND is not set; run 'make review-slice-inputs'"
    exit 1
fi
if [[ -z ${seeds// /} ]]; then
    echo "REVIEW-SLICE-INPUTS FAIL: no seed given"
    exit 1
fi

# The cases that need a move to start on a stale slice_ready, by the
# line each prints at its verdict
cases=(
    "requests of the next move taken before END"
    "second END while requests of the first retire"
    "slice_ready low while requests of an ended move wait"
    "requests of two moves held over the second END"
)

mkdir -p "$out_dir"
file_list=$out_dir/run.f
{
    grep -v 'tb/tisza_rbl_tb.sv' tb/files.f
    echo tb/tisza_rbl_tb.sv
    echo tb/slice_inputs.sv
} > "$file_list"

status=0
for seed in $seeds; do
    log=$out_dir/review_seed$seed.log
    command=${SIM_COMMAND//\{files\}/$file_list}
    command=${command//\{top\}/tisza_rbl_tb --top rbl_slice_inputs}
    command=${command//\{seed\}/$seed}
    timeout "$time_limit" bash -c "$command +test=review +seed=$seed" > "$log" 2>&1
    rc=$?
    verdict=PASS
    if ((rc != 0)); then
        verdict="FAIL (exit $rc)"
    elif ! grep -q '^BENCH PASS$' "$log"; then
        verdict="FAIL (no BENCH PASS)"
    elif grep -q -e 'BENCH FAIL' -e 'not run, needs the slice input driver' "$log"; then
        verdict="FAIL (a case failed or was not run)"
    else
        for case in "${cases[@]}"; do
            if ! grep -q "^review $case: PASS\$" "$log"; then
                verdict="FAIL (no PASS for: $case)"
                break
            fi
        done
    fi
    echo "seed $seed: $verdict ($log)"
    [[ $verdict == PASS ]] || status=1
done

if ((status == 0)); then
    echo "REVIEW-SLICE-INPUTS PASS: seeds $seeds"
else
    echo "REVIEW-SLICE-INPUTS FAIL"
fi
exit $status
