#!/bin/bash
# ==============================================================================
# activity_mutants.sh  Activity monitor runs on patched copies of the RTL
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

WORK=build/activity_mutants

if [ $# -eq 0 ]; then
    echo "FAIL  no patch given"
    exit 1
fi

RELEASE=rtl

status=0
for patch in "$@"; do
    name=$(basename "$patch" .patch)
    copy=$WORK/$name
    start=$SECONDS
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$RELEASE" "$copy/rtl"

    if ! patch --quiet --strip=1 --directory="$copy" < "$patch"; then
        echo "FAIL  $name: the patch does not apply"
        status=1
        continue
    fi

    # The copy must build and run; only its monitor verdicts may fail.
    make -s activity ACTIVITY_RTL="$(echo "$copy"/rtl/*.v)" ACTIVITY_DIR="$copy" > "$copy/activity.log" 2>&1
    runs=$(ls "$copy"/test=*.log 2>/dev/null | wc -l)
    if [ ! -x "$copy/obj/Vpollack_cfr_tb" ] || [ "$runs" -eq 0 ]; then
        echo "FAIL  $name: the copy did not build or run"
        tail -n 20 "$copy/activity.log" | sed 's/^/      /'
        status=1
        continue
    fi

    caught=$(grep -l '^ACTIVITY FAIL' "$copy"/test=*.log | sed 's/.*test=\(.*\)\.log/\1/' | tr '\n' ' ')
    bench=$(grep -l '^BENCH PASS' "$copy"/test=*.log | wc -l)
    if [ -n "$caught" ]; then
        printf 'PASS  %-24s monitor fails in %s(bench passes %d of %d runs), %d s\n' \
            "$name" "$caught" "$bench" "$runs" $((SECONDS - start))
        grep -h -m1 '^ACTIVITY ERROR' "$copy"/test=*.log | head -n 2 | sed 's/^/      /'
    else
        printf 'FAIL  %-24s monitor passes every run (bench passes %d of %d runs)\n' "$name" "$bench" "$runs"
        status=1
    fi
done

exit $status
