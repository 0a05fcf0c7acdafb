#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [--database FILE.odb | --netlist FILE.v] [--report FILE] [--out DIR] [--minutes N]
set -u
cd "$(dirname "$0")/.."

CHAINS=8
DATABASE=build/flow/results/ihp-sg13g2/nunatak_fw/base/3_6_scan_stitch.odb
NETLIST=
REPORT=runs/chain_report.txt
OUT=build/scan/shift
MINUTES=20
JOBS=4

fail() {
    echo "$1"
    echo "0 passed, $CHAINS failed"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --database) DATABASE=$2; shift 2 ;;
        --netlist) NETLIST=$2; shift 2 ;;
        --report) REPORT=$2; shift 2 ;;
        --out) OUT=$2; shift 2 ;;
        --minutes) MINUTES=$2; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done
mkdir -p "$OUT"

# NETLIST
# Without --netlist the netlist is written from the database.
for tool in verilator openroad awk; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
if [ -z "$NETLIST" ]; then
    [ -f "$DATABASE" ] || fail "missing database: $DATABASE"
    NETLIST="$OUT/nunatak_fw.v"
    printf 'read_db %s\nwrite_verilog %s\n' "$DATABASE" "$NETLIST" > "$OUT/write_netlist.tcl"
    if ! openroad -exit -no_splash "$OUT/write_netlist.tcl" > "$OUT/write_netlist.log" 2>&1 || [ ! -s "$NETLIST" ]; then
        fail "netlist not written, see $OUT/write_netlist.log"
    fi
fi

# CHAIN LENGTHS
# The chain report's header table gives each chain's shift cycles and
# whether it inverts. Every row must parse.
[ -f "$REPORT" ] || fail "missing chain report: $REPORT"
ARGUMENTS=$(awk -v chains="$CHAINS" '
    /^Chain +Flops +Latches +Shift cycles +Inverted/ { table = 1; next }
    table && /^$/ { exit }
    table {
        if ($1 !~ /^[0-9]+$/ || $4 !~ /^[0-9]+$/ || ($5 != "yes" && $5 != "no") || $1 in seen) { bad = 1; exit }
        seen[$1] = 1
        rows++
        printf "+length%d=%d +inverted%d=%d ", $1, $4, $1, ($5 == "yes")
    }
    END { if (bad || rows != chains) exit 1 }' "$REPORT") || fail "chain report header does not give $CHAINS chains: $REPORT"

# CELL MODELS
source scripts/netlist_bench.sh || fail "missing scripts/netlist_bench.sh"
MODELS=(
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    tb/clock_gate_model.sv
)
for file in "$LIBERTY" "${MODELS[@]}" "$NETLIST" tb/scan_shift_tb.sv; do
    [ -f "$file" ] || fail "missing source: $file"
done
command -v yosys >/dev/null || fail "missing tool: yosys"
cell_models "$OUT" "$NETLIST" "${MODELS[@]}"

# BUILD
build_bench scan_shift_tb "$OUT" scan_shift "scan shift bench" "${MODELS[@]}" "$NETLIST" tb/scan_shift_tb.sv

# RUN
LOG="$OUT/scan_shift.log"
timeout "${MINUTES}m" "$OUT/obj/scan_shift" +verilator+seed+7 +verilator+rand+reset+2 $ARGUMENTS > "$LOG" 2>&1
code=$?
[ "$code" -eq 124 ] && fail "time-out after $MINUTES minutes, see $LOG"

# VERDICT
# One line per chain must come back; a chain without one counts as failed.
grep -e '^TAP:' -e '^ERROR' "$LOG"
passed=0
failed=0
for chain in $(seq 0 $((CHAINS - 1))); do
    line=$(grep -m 1 "^chain $chain " "$LOG")
    if [ "$code" -eq 0 ] && [[ "$line" == "chain $chain pass:"* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        [ -n "$line" ] || line="chain $chain FAIL: no result, see $LOG"
    fi
    echo "$line"
done
if ! grep -q '^SCAN SHIFT PASS$' "$LOG" && [ "$failed" -eq 0 ]; then
    failed=$CHAINS
    passed=0
    echo "no SCAN SHIFT PASS line, see $LOG"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
