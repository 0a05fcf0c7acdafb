#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

PERIOD_NS=8.51
RUNS=(workload reset_core reset_reg_tap rule_load flow ageing meter tap_bist bist_trst bist_fault bist_rerun)
declare -A EXTRA=([bist_fault]="+sram_faults=ffff,00ff,0f0f,3333,5555,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800")
OUT=build/bench/run
JOBS=4
MINUTES=5

while [ $# -gt 0 ]; do
    case "$1" in
        --out) OUT=$2; shift 2 ;;
        --period) PERIOD_NS=$2; shift 2 ;;
        -*) echo "unknown option $1"; echo "0 passed, 1 failed"; exit 1 ;;
        *) break ;;
    esac
done
[ $# -gt 0 ] && RUNS=("$@")

# SOURCES
# The SRAM macro is the kit's array behind the project's fault model, which
# acts only on the bist_fault run's plusarg.
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
MODELS=(
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    tb/sram_fault_model.sv
)
for file in "${MODELS[@]}" tb/nunatak_fw_tb.sv rtl/nunatak_fw.sv; do
    if [ ! -f "$file" ]; then
        echo "missing source: $file"
        echo "0 passed, ${#RUNS[@]} failed"
        exit 1
    fi
done
if ! command -v verilator >/dev/null; then
    echo "missing tool: verilator"
    echo "0 passed, ${#RUNS[@]} failed"
    exit 1
fi

# BUILD
# Same options as the sign-off build: kit models in functional form, random
# initial values for everything that reset does not set.
mkdir -p "$OUT"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        -Itb --top-module nunatak_fw_tb --Mdir "$OUT/obj" -o bench \
        "${MODELS[@]}" rtl/*.sv tb/nunatak_fw_tb.sv > "$OUT/build.log" 2>&1; then
    grep -m 5 '%Error' "$OUT/build.log"
    echo "bench does not build, see $OUT/build.log"
    echo "0 passed, ${#RUNS[@]} failed"
    exit 1
fi

# RUNS
passed=0
failed=0
for run in "${RUNS[@]}"; do
    log="$OUT/$run.log"
    start=$(date +%s%N)
    timeout "${MINUTES}m" "$OUT/obj/bench" +verilator+seed+1 "+test=$run" ${EXTRA[$run]:-} "+period_ns=$PERIOD_NS" \
        > "$log" 2>&1
    code=$?
    seconds=$(awk -v start="$start" -v stop="$(date +%s%N)" 'BEGIN { print (stop - start) / 1e9 }')
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
        passed=$((passed + 1))
        printf '%-16s pass  %6.1f s\n' "$run" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-16s FAIL  %6.1f s  %s\n' "$run" "$seconds" "$(grep -m 1 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' "$log")"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
