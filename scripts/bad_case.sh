#!/bin/bash
# ==============================================================================
# bad_case.sh  One check run on a broken copy of its input
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

control=0
if [ "${1:-}" = "--control" ]; then
    control=1
    shift
fi
if [ $# -lt 4 ] || [ "$3" != "--" ]; then
    echo "usage: bad_case.sh [--control] CASE INPUT|- -- COMMAND..."
    exit 2
fi
name=$1
input=$2
shift 3

case_dir=$PWD/tests/cases/$name
work=${BAD_WORK:-build/bad_cases}/$name
start=$SECONDS

result() {
    printf '%-4s  %-30s %5d s  %s\n' "$1" "$name" $((SECONDS - start)) "$2"
    if [ "$1" = PASS ]; then
        exit 0
    fi
    exit 1
}

[ -d "$case_dir" ] || result FAIL "no folder $case_dir"
[ -s "$case_dir/expected.txt" ] || result FAIL "no expected.txt in $case_dir"
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------

# The case's sed scripts edit the copy and its SDC files are appended to it.
copy=-
if [ "$input" != - ]; then
    [ -f "$input" ] || result FAIL "missing $input"
    copy=$work/$(basename "$input")
    cp "$input" "$copy"
    for edit in "$case_dir"/*.sed; do
        if [ -f "$edit" ]; then
            sed -i -f "$edit" "$copy" || result FAIL "$edit does not apply"
        fi
    done
    for extra in "$case_dir"/*.sdc; do
        if [ -f "$extra" ]; then
            cat "$extra" >> "$copy"
        fi
    done
    if cmp -s "$input" "$copy"; then
        result FAIL "the case no longer changes $input"
    fi
fi

# A Tcl file of planted faults is sourced by the session itself.
planted=
if [ -f "$case_dir/break.tcl" ]; then
    planted=$case_dir/break.tcl
fi
if [ "$copy" = - ] && [ -z "$planted" ]; then
    result FAIL "$case_dir holds no edit"
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The argument @COPY@ names the input in the control run and the broken copy
# in the other.
if [ "$control" -eq 1 ]; then
    BREAK= "${@//@COPY@/$input}" > "$work/control.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ]; then
        result FAIL "the check fails on the unbroken input too (exit $status), see $work/control.log"
    fi
fi

BREAK=$planted "${@//@COPY@/$copy}" > "$work/run.log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
    result FAIL "the check passed on its bad input, see $work/run.log"
fi
while IFS= read -r pattern; do
    [ -n "$pattern" ] || continue
    if ! grep -q -E -e "$pattern" "$work/run.log"; then
        result FAIL "exit $status without the expected '$pattern', see $work/run.log"
    fi
done < "$case_dir/expected.txt"

seen=$(grep -m1 -E -e "$(grep -v '^$' "$case_dir/expected.txt" | tail -n 1)" "$work/run.log")
result PASS "fails as expected (exit $status): $seen"
