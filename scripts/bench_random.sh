#!/bin/bash
# ==============================================================================
# bench_random.sh  Bench runs from random register state
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

WORK=${WORK:-build/bench_random}
SEEDS=${SEEDS:-1 2 3}
RUNS=${BENCH_TESTS:-workload idle two_gmsk latency peaks clip_off tables bist reset_core reset_regport symbols}
PERIOD=${BENCH_PERIOD:-6.993}
JOBS=${THREADS:-4}
ARGS=${BENCH_ARGS-+revision=3}
BAD_CASE=tests/cases/sram_enable_bad
BAD_RUN=bist
start=$SECONDS

fail() {
    echo "BENCH RANDOM FAIL: $1 ($((SECONDS - start)) s)"
    exit 1
}

# ------------------------------------------------------------------------------
# Broken wrapper copy
# ------------------------------------------------------------------------------

RELEASE=rtl

rm -rf "$WORK"
mkdir -p "$WORK/bad_rtl"
cp "$RELEASE"/*.v "$WORK/bad_rtl/"

edits=("$BAD_CASE"/*.sed)
[ -f "${edits[0]}" ] || fail "no edit in $BAD_CASE"
for edit in "${edits[@]}"; do
    target=$WORK/bad_rtl/$(basename "$edit" .sed).v
    [ -f "$target" ] || fail "$edit names no RTL file"
    sed -i -f "$edit" "$target"
    if cmp -s "$target" "$RELEASE/$(basename "$target")"; then
        fail "$edit no longer changes $(basename "$target")"
    fi
done
[ -s "$BAD_CASE/expected.txt" ] || fail "no expected message in $BAD_CASE"

# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------

make -s bench-build BENCH_DIR="$WORK/good" BENCH_JOBS="$JOBS" || fail "the bench does not build"
make -s bench-build BENCH_DIR="$WORK/bad" BENCH_JOBS="$JOBS" BENCH_RTL="$(echo "$WORK"/bad_rtl/*.v)" \
    || fail "the bench does not build with the broken copy"
echo "built in $((SECONDS - start)) s"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Random start values come from the seed at run time.
run() {
    local binary=$1 seed=$2 test=$3 log=$4
    # shellcheck disable=SC2086
    "$binary" +verilator+rand+reset+2 +verilator+seed+"$seed" +test="$test" +period_ns="$PERIOD" $ARGS > "$log" 2>&1
    echo "exit $?" >> "$log"
}

for seed in $SEEDS; do
    for test in $RUNS; do
        while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
            wait -n
        done
        run "$WORK/good/obj/Vpollack_cfr_tb" "$seed" "$test" "$WORK/seed$seed-$test.log" &
    done
done
run "$WORK/bad/obj/Vpollack_cfr_tb" 1 "$BAD_RUN" "$WORK/bad-$BAD_RUN.log" &
wait

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A good run must end with its own verdict, so that no assertion stopped it early.
printf '%-14s' run
for seed in $SEEDS; do
    printf ' %-12s' "seed $seed"
done
echo
failed=0
total=0
for test in $RUNS; do
    printf '%-14s' "$test"
    for seed in $SEEDS; do
        log=$WORK/seed$seed-$test.log
        total=$((total + 1))
        if grep -q "Assertion failed" "$log"; then
            result=ASSERTION
        elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            result=quiet
        else
            result=FAIL
        fi
        [ "$result" = quiet ] || failed=$((failed + 1))
        printf ' %-12s' "$result"
    done
    echo
done
grep -h "Assertion failed" "$WORK"/seed*.log | head -5

bad_log=$WORK/bad-$BAD_RUN.log
fired=$(grep -m1 -E -f "$BAD_CASE/expected.txt" "$bad_log")
echo "broken wrapper copy, $BAD_RUN run: ${fired:-no expected assertion failure}"

elapsed=$((SECONDS - start))
if [ "$failed" -ne 0 ]; then
    fail "$failed of $total runs from random state failed or fired an assertion"
fi
if [ -z "$fired" ]; then
    fail "the broken wrapper copy did not fire the memory-enable assertion, see $bad_log"
fi
echo "BENCH RANDOM PASS: $total runs from random state quiet, the broken wrapper fires ($elapsed s)"
