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

# step NAME COMMAND...: run one check, keep its log, count the result
step() {
    local name=$1
    shift
    local log=$ci_dir/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -15 "$log" | sed 's/^/    /'
    fi
}

# ------------------------------------------------------------------
# Sign-off of the sources and the testbench
# ------------------------------------------------------------------

step slice-bench signoff run signoff/slice.toml --only lock,design,bench --out "$ci_dir/slice-bench"
step top-bench   signoff run signoff/top.toml   --only lock,design,bench --out "$ci_dir/top-bench"

# ------------------------------------------------------------------
# Slice flow through placement, equivalence and floorplan targets
# ------------------------------------------------------------------

step slice-place make slice-place
step slice-equiv make slice-equiv
step slice-floorplan env CHECK_LEVEL=slice openroad -exit -no_init scripts/check_floorplan.tcl

# ------------------------------------------------------------------
# Constraints and taps of every level
# ------------------------------------------------------------------

step slice-early signoff run signoff/slice.toml --early build/slice/4_place.def --out "$ci_dir/slice-early"
step top-synth   make synth-top
step top-early   signoff run signoff/top.toml --early build/top/1_synth.v --out "$ci_dir/top-early"

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

if ((failed > 0)); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
