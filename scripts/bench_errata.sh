#!/bin/bash
# ==============================================================================
# bench_errata.sh  Release 1.0 workarounds on every release
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

WORK=${WORK:-build/bench_errata}
PERIOD=${BENCH_PERIOD:-6.993}
JOBS=${THREADS:-4}
SOURCE=${SOURCE_RTL:-releases/1v0/rtl}

# Runs and, without the workaround, the checks that must fail on release 1.0
TESTS="errata_drain errata_restart"
EXPECTED_errata_drain="R20_WAIT R21_DRAIN"
EXPECTED_errata_restart="R21_FALLBACK R21_STEPS"
start=$SECONDS

fail() {
    echo "BENCH ERRATA FAIL: $1 ($((SECONDS - start)) s)"
    exit 1
}

# ------------------------------------------------------------------------------
# Builds on the release 1.0 RTL, on the copies of releases 1.1 and 1.2 and on
# the RTL of releases 2.0 and 2.1
# ------------------------------------------------------------------------------

rm -rf "$WORK"
mkdir -p "$WORK"
make -s bench-build BENCH_DIR="$WORK/1v0" BENCH_JOBS="$JOBS" BENCH_RTL="$(echo "$SOURCE"/*.v)" \
    || fail "the bench does not build on $SOURCE/"
make -s eco-rtl eco2-rtl || fail "no copy of the release 1.1 or 1.2 RTL"
make -s bench-build BENCH_DIR="$WORK/1v1" BENCH_JOBS="$JOBS" BENCH_RTL="$(echo build/eco/src/rtl/*.v)" \
    || fail "the bench does not build on release 1.1"
make -s bench-build BENCH_DIR="$WORK/1v2" BENCH_JOBS="$JOBS" BENCH_RTL="$(echo build/eco2/src/rtl/*.v)" \
    || fail "the bench does not build on release 1.2"
make -s bench-build BENCH_DIR="$WORK/2v0" BENCH_JOBS="$JOBS" BENCH_RTL="$(echo releases/2v0/rtl/*.v)" \
    || fail "the bench does not build on release 2.0"
make -s bench-build BENCH_DIR="$WORK/2v1" BENCH_JOBS="$JOBS" BENCH_RTL="$(echo rtl/*.v)" \
    || fail "the bench does not build on release 2.1"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

status=0

# One run: release, revision, test, workaround, and the checks expected to
# fail (none for a run that must pass)
run() {
    local release=$1 revision=$2 test=$3 workaround=$4 wanted=$5
    local log=$WORK/$release/test=$test,workaround=$workaround.log
    local label
    label=$(printf '%s %-15s %-13s' "$release" "$test" "$([ "$workaround" = 1 ] && echo workaround || echo without)")
    "$WORK/$release/obj/Vpollack_cfr_tb" +test="$test" +period_ns="$PERIOD" +revision="$revision" \
        +workaround="$workaround" > "$log" 2>&1
    local checks
    checks=$(sed -n 's/^CHECK \(.*\) errors [0-9]*$/\1/p' "$log" | sort | tr '\n' ' ' | sed 's/ $//')
    if ! grep -q -e '^BENCH PASS' -e '^BENCH FAIL' "$log"; then
        printf '%s NO VERDICT  %s\n' "$label" "$(tail -n 1 "$log" | cut -c1-80)"
        status=1
    elif [ -z "$wanted" ]; then
        if grep -q '^BENCH PASS' "$log" && [ -z "$checks" ]; then
            printf '%s PASS\n' "$label"
        else
            printf '%s FAIL  %s: %s\n' "$label" "$checks" "$(grep -m1 '^ERROR' "$log" | cut -c1-100)"
            status=1
        fi
    elif grep -q '^BENCH FAIL' "$log" && [ "$checks" = "$wanted" ]; then
        printf '%s FAILS AS EXPECTED  %s\n' "$label" \
            "$(sed -n 's/^CHECK \(.*\) errors \([0-9]*\)$/\1 \2/p' "$log" | sort | tr '\n' ',' | sed 's/,$//')"
        printf '    first: %s\n' "$(grep -m1 '^ERROR' "$log" | cut -c7-150)"
    else
        printf '%s FAIL  expected %s to fail, found [%s]\n' "$label" "$wanted" "$checks"
        status=1
    fi
}

for test in $TESTS; do
    wanted=EXPECTED_$test
    run 1v0 0 "$test" 1 ""
    run 1v0 0 "$test" 0 "${!wanted}"
    run 1v1 1 "$test" 1 ""
    run 1v1 1 "$test" 0 ""
    run 1v2 2 "$test" 1 ""
    run 1v2 2 "$test" 0 ""
    run 2v0 3 "$test" 1 ""
    run 2v0 3 "$test" 0 ""
    run 2v1 4 "$test" 1 ""
    run 2v1 4 "$test" 0 ""
done

if [ $status -ne 0 ]; then
    fail "a workaround failed, or a sequence without it did not fail on release 1.0 alone"
fi
echo "BENCH ERRATA PASS: every workaround passes on releases 1.0, 1.1, 1.2, 2.0 and 2.1, and without it fails on 1.0 ($((SECONDS - start)) s)"
