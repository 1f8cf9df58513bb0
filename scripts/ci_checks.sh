#!/bin/bash
# ==============================================================================
# ci_checks.sh  Checks of every landing
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

CONFIG=signoff/pollack_cfr.toml
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0

# One check: its log goes to build/ci, its last lines to the console on failure
check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        printf 'PASS  %-12s %5d s\n' "$name" $((SECONDS - start))
        passed=$((passed + 1))
    else
        printf 'FAIL  %-12s %5d s\n' "$name" $((SECONDS - start))
        tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

# A sign-off run passes on PARTIAL or PASS, never on OPEN, FAIL or ERROR
signoff_partial() {
    signoff run "$@" || return 1
}

check_verdict() {
    local log=$1
    grep -qE '^SIGNOFF (PASS|PARTIAL)' "$log"
}

# ------------------------------------------------------------------------------
# Model, testbench, coverage and mutants of release 2.1
# ------------------------------------------------------------------------------

check model       make -s model-test
check function    signoff_partial "$CONFIG" --only lock,design,bench,coverage,mutants --out "$LOGS/signoff_function"
check function_verdict check_verdict "$LOGS/function.log"
check activity    make -s activity
check patched_rtl make -s activity-mutants
check bench_random make -s bench-random
check frozen_release make -s bench-frozen
check errata      make -s bench-errata

# ------------------------------------------------------------------------------
# Synthesis, floorplan and placement of release 2.1 with scan stitched
# ------------------------------------------------------------------------------

check place       make -s r2-place
check floorplan   make -s r2-check-floorplan
check bad_cases   make -s r2-bad-cases-flow
check density_bad make -s bad-current-density
check equivalence make -s r2-equivalence

# ------------------------------------------------------------------------------
# Constraints on the placed layout
# ------------------------------------------------------------------------------

check early       signoff_partial "$CONFIG" --early build/r2/layout/3_place.def --out "$LOGS/signoff_early"
check early_verdict check_verdict "$LOGS/early.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
