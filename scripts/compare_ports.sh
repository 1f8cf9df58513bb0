#!/bin/bash
# ==============================================================================
# compare_ports.sh  Output ports of the RTL against a patched copy
# ==============================================================================
#
# Usage: scripts/compare_ports.sh PATCH [SEED ...]

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
    echo "COMPARE FAIL: no patch file given or found (${1:-none})"
    exit 1
fi

PATCH=$(realpath "$1")
shift
if [ $# -gt 0 ]; then
    SEEDS=("$@")
else
    SEEDS=(1 2 3)
fi

NAME=$(basename "$PATCH" .patch)
WORK=build/compare/$NAME
JOBS=${THREADS:-4}
PERIOD_NS=6.993
RUN_SECONDS=120

rm -rf "$WORK"
mkdir -p "$WORK/logs"

fail() {
    echo "COMPARE FAIL: $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Sources and runs from design.json
# ------------------------------------------------------------------------------

read_design() {
    python3 -c "import json, sys; design = json.load(open('design.json')); print('\n'.join($1))"
}

mapfile -t RTL_FILES < <(read_design "design['files']") || fail "design.json not read"
mapfile -t BENCH_FILES < <(read_design "design['bench']['files']") || fail "design.json not read"
mapfile -t RUNS < <(read_design "design['bench']['plusargs']") || fail "design.json not read"
BENCH_TOP=$(read_design "[design['bench']['top']]") || fail "design.json not read"
[ ${#RTL_FILES[@]} -gt 0 ] && [ ${#BENCH_FILES[@]} -gt 0 ] && [ ${#RUNS[@]} -gt 0 ] && [ -n "$BENCH_TOP" ] \
    || fail "design.json lists no sources, bench or runs"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS=("$SRAM_MODELS/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$SRAM_MODELS/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
        "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$CELL_MODELS/sg13g2_stdcell.v"
        "$CELL_MODELS/sg13g2_udp.v")
for file in "${MODELS[@]}" scripts/port_logger.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

RELEASE=rtl

mkdir -p "$WORK/patched"
cp -r "$RELEASE" "$WORK/patched/rtl"
patch -p1 --batch --forward --no-backup-if-mismatch -d "$WORK/patched" < "$PATCH" > "$WORK/patch.log" 2>&1 \
    || fail "patch does not apply (see $WORK/patch.log)"
diff -rq "$RELEASE" "$WORK/patched/rtl" > /dev/null && fail "patch changes no RTL file"

# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------

# Random starts need unique initial values, so both builds take x-initial
# unique, and +verilator+rand+reset picks zeros or seeded random values.
build() {
    local side=$1
    local rtl_root=$2
    local sources=()
    for file in "${RTL_FILES[@]}"; do
        sources+=("$rtl_root/$(basename "$file")")
    done
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique \
        --top-module "$BENCH_TOP" -Mdir "$WORK/$side" --build-jobs "$JOBS" \
        "${BENCH_FILES[@]}" "${sources[@]}" "${MODELS[@]}" scripts/port_logger.sv \
        > "$WORK/$side.build.log" 2>&1
}

build reference "$RELEASE" || fail "reference build failed (see $WORK/reference.build.log)"
build patched "$WORK/patched/rtl" || fail "patched build failed (see $WORK/patched.build.log)"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A zero start, then one random start for each seed
STARTS=("zero")
for seed in "${SEEDS[@]}"; do
    STARTS+=("seed$seed")
done

start_args() {
    if [ "$1" = zero ]; then
        echo "+verilator+seed+1 +verilator+rand+reset+0"
    else
        echo "+verilator+seed+${1#seed} +verilator+rand+reset+2 +assert_after_reset"
    fi
}

# One run of one build; its port log ends with END only after a clean finish
play() {
    local side=$1
    local run=$2
    local start=$3
    local tag
    tag=$(echo "$run" | tr -d '+' | tr ' =' ',-').$start
    # shellcheck disable=SC2046
    timeout "$RUN_SECONDS" "$WORK/$side/V$BENCH_TOP" $(start_args "$start") $run \
        +port_log="$WORK/logs/$tag.$side.ports" +period_ns=$PERIOD_NS \
        > "$WORK/logs/$tag.$side.out" 2>&1
    echo $? > "$WORK/logs/$tag.$side.status"
}

export -f play start_args
export WORK BENCH_TOP PERIOD_NS RUN_SECONDS

for run in "${RUNS[@]}"; do
    for start in "${STARTS[@]}"; do
        for side in reference patched; do
            printf '%s\0%s\0%s\0' "$side" "$run" "$start"
        done
    done
done | xargs -0 -n 3 -P "$JOBS" bash -c 'play "$@"' _

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

same=0
differ=0
broken=0
cycles_total=0

printf '%-20s %-6s %7s %7s %-5s %-5s %s\n' run start clk reg_clk rtl patch result
for run in "${RUNS[@]}"; do
    for start in "${STARTS[@]}"; do
        tag=$(echo "$run" | tr -d '+' | tr ' =' ',-').$start
        reference=$WORK/logs/$tag.reference
        patched=$WORK/logs/$tag.patched
        verdict=$(grep -h -o -m1 -e 'BENCH PASS' -e 'BENCH FAIL' "$reference.out" | tail -1)
        patched_verdict=$(grep -h -o -m1 -e 'BENCH PASS' -e 'BENCH FAIL' "$patched.out" | tail -1)
        result=same
        if [ "$(cat "$reference.status" 2>/dev/null)" != 0 ] || [ "$(cat "$patched.status" 2>/dev/null)" != 0 ]; then
            result="not run (exit $(cat "$reference.status" 2>/dev/null) and $(cat "$patched.status" 2>/dev/null))"
        elif [ "$(tail -n 1 "$reference.ports" 2>/dev/null)" != END ] || [ "$(tail -n 1 "$patched.ports" 2>/dev/null)" != END ]; then
            result="not run (port log incomplete)"
        elif [ "$verdict" != "BENCH PASS" ]; then
            result="not run (the bench does not pass on the RTL)"
        elif ! cmp -s "$reference.ports" "$patched.ports"; then
            first=$(cmp "$reference.ports" "$patched.ports" 2>&1 | grep -o 'line [0-9]*' | cut -d' ' -f2)
            result="DIFFER from $(sed -n "${first}p" "$reference.ports" | cut -d' ' -f1-2) ps"
        elif ! diff -q <(grep -e 'BENCH' -e '^ERROR' "$reference.out") <(grep -e 'BENCH' -e '^ERROR' "$patched.out") > /dev/null; then
            result="DIFFER in the bench verdict"
        fi
        clk_cycles=$(grep -c '^C ' "$reference.ports" 2>/dev/null)
        reg_cycles=$(grep -c '^R ' "$reference.ports" 2>/dev/null)
        printf '%-20s %-6s %7s %7s %-5s %-5s %s\n' "$run" "$start" "$clk_cycles" "$reg_cycles" \
            "${verdict#BENCH }" "${patched_verdict#BENCH }" "$result"
        case $result in
            same)
                same=$((same + 1))
                cycles_total=$((cycles_total + clk_cycles))
                rm -f "$reference.ports" "$patched.ports"
                ;;
            DIFFER*)
                differ=$((differ + 1))
                ;;
            *)
                broken=$((broken + 1))
                ;;
        esac
    done
done

echo "$same passed, $((differ + broken)) failed"
if [ $differ -eq 0 ] && [ $broken -eq 0 ]; then
    echo "COMPARE PASS: $NAME, $same runs, $cycles_total clk cycles, every output port equal"
    exit 0
fi
echo "COMPARE FAIL: $NAME, $differ runs differ, $broken runs not run, logs in $WORK/logs"
exit 1
