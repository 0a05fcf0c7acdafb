#!/usr/bin/env bash
# Usage: scripts/bist_netlist.sh [--netlist FILE.v] [--out DIR] [--minutes N] [--jobs N] [NAME:FAULTS:EXPECTED[:WAIT] ...]
set -u
cd "$(dirname "$0")/.."

NETLIST=build/flow/results/ihp-sg13g2/nunatak_fw/base/6_final.v
OUT=build/bist/netlist
MINUTES=10
JOBS=3
RUNS=(good:0000:0000 fault:0800:0800 wait:0000:0000:1000)

fail() {
    echo "$1"
    echo "0 passed, ${#RUNS[@]} failed"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) NETLIST=$2; shift 2 ;;
        --out) OUT=$2; shift 2 ;;
        --minutes) MINUTES=$2; shift 2 ;;
        --jobs) JOBS=$2; shift 2 ;;
        -*) fail "unknown option $1" ;;
        *) break ;;
    esac
done
[ $# -gt 0 ] && RUNS=("$@")

# RUN LIST
# FAULTS is the 16-bit mask of macros that get a stuck read bit, and
# EXPECTED the fail flags that MBIST_STATUS must return, both in hex. WAIT,
# if given, is a number of TCK cycles in Run-Test/Idle before one read that
# must show done, in place of polling.
for run in "${RUNS[@]}"; do
    [[ "$run" =~ ^[A-Za-z0-9_]+:[0-9A-Fa-f]{4}:[0-9A-Fa-f]{4}(:[0-9]+)?$ ]] || fail "bad run $run, expected NAME:FAULTS:EXPECTED[:WAIT]"
done

# CELL MODELS
# Every SRAM is the kit's array behind the project's fault model.
for tool in verilator yosys; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
source scripts/netlist_bench.sh || fail "missing scripts/netlist_bench.sh"
MODELS=(
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    tb/sram_fault_model.sv
    tb/clock_gate_model.sv
)
for file in "$LIBERTY" "${MODELS[@]}" "$NETLIST" tb/mbist_tap_tb.sv; do
    [ -f "$file" ] || fail "missing source: $file"
done
mkdir -p "$OUT"
cell_models "$OUT" "$NETLIST" "${MODELS[@]}"

# BUILD
start=$(date +%s)
build_bench mbist_tap_tb "$OUT" mbist_tap "BIST bench" "${MODELS[@]}" "$NETLIST" tb/mbist_tap_tb.sv
echo "built from $NETLIST in $(( $(date +%s) - start )) s"

# RUNS
passed=0
failed=0
for run in "${RUNS[@]}"; do
    IFS=: read -r name faults expected idle <<< "$run"
    log="$OUT/$name.log"
    start=$(date +%s%N)
    timeout "${MINUTES}m" "$OUT/obj/mbist_tap" +verilator+seed+5 +verilator+rand+reset+2 \
        "+sram_faults=$faults" "+expect_fail=$expected" "+wait_tck=${idle:-0}" > "$log" 2>&1
    code=$?
    seconds=$(awk -v start="$start" -v stop="$(date +%s%N)" 'BEGIN { printf "%.1f", (stop - start) / 1e9 }')
    result=$(grep -m 1 '^RESULT ' "$log" | sed 's/^RESULT //')
    if [ "$code" -eq 0 ] && grep -q '^MBIST PASS$' "$log" && ! grep -q -e '^ERROR' -e '%Error' -e '%Fatal' "$log"; then
        passed=$((passed + 1))
        echo "$name pass: faults $faults, $result, $seconds s"
    else
        failed=$((failed + 1))
        if [ "$code" -eq 124 ]; then
            reason="time-out after $MINUTES minutes"
        else
            reason=$(grep -m 1 -e '^ERROR' -e '%Error' -e '%Fatal' "$log")
        fi
        echo "$name FAIL: faults $faults, ${result:-no result}, $seconds s, ${reason:-no MBIST PASS line}, see $log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
