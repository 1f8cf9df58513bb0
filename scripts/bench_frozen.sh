#!/bin/bash
# ==============================================================================
# bench_frozen.sh  Bench on the release 1.0 RTL, only R20 and R21 failing
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

WORK=${WORK:-build/bench_frozen}
RUNS=${BENCH_TESTS:-workload idle two_gmsk latency peaks clip_off tables bist reset_core reset_regport symbols}
PERIOD=${BENCH_PERIOD:-6.993}
JOBS=${THREADS:-4}
SOURCE=${SOURCE_RTL:-releases/1v0/rtl}

# Checks of the faults that release 1.1 fixed, and the run that holds each
EXPECTED="R20:tables R21:clip_off"

# Cases of those checks whose output must differ on release 1.0, and the one
# whose drain the register port cannot reach in time, which must not
DIFFERING=${DIFFERING:-tables:window_drain tables:window_drain_w64 clip_off:clip_restart}
EQUAL=${EQUAL:-tables:window_drain_w2}
start=$SECONDS

fail() {
    echo "BENCH FROZEN FAIL: $1 ($((SECONDS - start)) s)"
    exit 1
}

# ------------------------------------------------------------------------------
# Build on the release 1.0 RTL as released
# ------------------------------------------------------------------------------

rm -rf "$WORK"
mkdir -p "$WORK"
make -s bench-build BENCH_DIR="$WORK" BENCH_JOBS="$JOBS" BENCH_RTL="$(echo "$SOURCE"/*.v)" \
    || fail "the bench does not build on $SOURCE/"

# ------------------------------------------------------------------------------
# Runs, with the ID revision of release 1.0
# ------------------------------------------------------------------------------

status=0
for test in $RUNS; do
    log=$WORK/test=$test.log
    "$WORK/obj/Vpollack_cfr_tb" +test="$test" +period_ns="$PERIOD" +revision=0 > "$log" 2>&1
    checks=$(sed -n 's/^CHECK \(.*\) errors \([0-9]*\)$/\1:\2/p' "$log" | tr '\n' ' ')
    if grep -q '^BENCH PASS' "$log" && [ -z "$checks" ]; then
        verdict=pass
    elif grep -q '^BENCH FAIL' "$log"; then
        verdict=fail
    else
        status=1
        printf '%-16s NO VERDICT\n' "$test"
        continue
    fi

    # A failing run may only hold errors of its expected check.
    wanted=$(echo "$EXPECTED" | tr ' ' '\n' | sed -n "s/^\(.*\):$test$/\1/p")
    if [ -n "$wanted" ]; then
        if ! grep -q "^CHECK $wanted done" "$log"; then
            printf '%-16s FAIL  %s did not run to its end\n' "$test" "$wanted"
            status=1
        elif [ "$verdict" != fail ] || [ "$checks" != "$wanted:$(sed -n "s/^CHECK $wanted errors //p" "$log") " ]; then
            printf '%-16s FAIL  expected %s alone to fail, found %s(%s)\n' "$test" "$wanted" "$checks" "$verdict"
            status=1
        else
            printf '%-16s FAILS AS EXPECTED  %s, first: %s\n' "$test" "$checks" \
                "$(grep -m1 '^ERROR' "$log" | cut -c1-110)"
        fi
    elif [ "$verdict" = pass ]; then
        printf '%-16s PASS\n' "$test"
    else
        printf '%-16s FAIL  %s%s\n' "$test" "$checks" "$(grep -m1 '^ERROR' "$log" | cut -c1-100)"
        status=1
    fi

    # Output comparison of each listed case
    for entry in $DIFFERING $EQUAL; do
        [ "${entry%%:*}" = "$test" ] || continue
        name=${entry#*:}
        line=$(grep -m1 "^$name: [0-9]* samples compared, [0-9]* mismatches" "$log")
        count=$(echo "$line" | sed -n 's/.* \([0-9]*\) mismatches.*/\1/p')
        if [ -z "$count" ]; then
            printf '    %-18s FAIL  no comparison line\n' "$name"
            status=1
        elif echo " $EQUAL " | grep -q " $entry "; then
            if [ "$count" -eq 0 ]; then
                printf '    %-18s equal, as expected\n' "$name"
            else
                printf '    %-18s FAIL  %s\n' "$name" "${line#*: }"
                status=1
            fi
        elif [ "$count" -gt 0 ]; then
            printf '    %-18s differs as expected: %s\n' "$name" "${line#*: }"
        else
            printf '    %-18s FAIL  bit-exact on release 1.0\n' "$name"
            status=1
        fi
    done
done

if [ $status -ne 0 ]; then
    fail "a run other than the expected checks failed on release 1.0, or one of them passed"
fi
echo "BENCH FROZEN PASS: on release 1.0 exactly $EXPECTED fail ($((SECONDS - start)) s)"
