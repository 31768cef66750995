#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh: checks of every landing
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

ci_dir=build/ci
rm -rf "$ci_dir"
mkdir -p "$ci_dir"
passed=0
failed=0
failures=()
declare -A jobs starts

# count NAME STATUS START: record one check's result
count() {
    local name=$1 status=$2 start=$3
    if ((status == 0)); then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -15 "$ci_dir/$name.log" | sed 's/^/    /'
    fi
}

# step NAME COMMAND...: run one check in the foreground
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$ci_dir/$name.log" 2>&1
    count "$name" $? "$start"
}

# start NAME COMMAND... and finish NAME: run one check in the background
start() {
    local name=$1
    shift
    starts[$name]=$SECONDS
    "$@" > "$ci_dir/$name.log" 2>&1 &
    jobs[$name]=$!
}

finish() {
    local name=$1
    wait "${jobs[$name]}"
    count "$name" $? "${starts[$name]}"
}

# ------------------------------------------------------------------
# Sign-off of the sources, the testbench, its coverage and mutants
# ------------------------------------------------------------------

# Both levels run beside the flow, since the mutant runs take longest
start slice-bench signoff run signoff/slice.toml --only lock,design,bench,coverage,mutants --out "$ci_dir/slice-bench"
start top-bench   signoff run signoff/top.toml   --only lock,design,bench,coverage,mutants --out "$ci_dir/top-bench"

# ------------------------------------------------------------------
# Slice flow through placement, equivalence and floorplan targets
# ------------------------------------------------------------------

step review-slice-inputs make review-slice-inputs
step slice-place make slice-place
step slice-equiv make slice-equiv
step slice-floorplan env CHECK_LEVEL=slice openroad -exit -no_init scripts/check_floorplan.tcl

# ------------------------------------------------------------------
# Constraints and taps of every level
# ------------------------------------------------------------------

step slice-early signoff run signoff/slice.toml --early build/slice/4_place.def --out "$ci_dir/slice-early"
step top-synth   make synth-top
step top-early   signoff run signoff/top.toml --early build/top/1_synth.v --out "$ci_dir/top-early"

finish slice-bench
finish top-bench

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

if ((failed > 0)); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
