#!/usr/bin/env bash
# Usage: scripts/xcheck.sh [--netlist FILE] [--out DIR] [--minutes N]
set -u
cd "$(dirname "$0")/.."

NETLIST=
OUT=build/xcheck
MINUTES=20

fail() {
    echo "$1"
    echo "xcheck ${KIND:-rtl}: FAIL"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) NETLIST=$2; shift 2 ;;
        --out) OUT=$2; shift 2 ;;
        --minutes) MINUTES=$2; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done

# SOURCES
KIND=rtl
[ -n "$NETLIST" ] && KIND=netlist
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
MODELS=(
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
if [ "$KIND" = rtl ]; then
    mapfile -t DESIGN < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "design.json has no file list"
else
    DESIGN=("$NETLIST")
fi
[ "${#DESIGN[@]}" -gt 0 ] || fail "no design files"
for file in "${MODELS[@]}" "${DESIGN[@]}" tb/xcheck_tb.sv; do
    [ -f "$file" ] || fail "missing source: $file"
done

# BUILD
# The kit models are read in functional form. Timing checks stay off, so the
# cells' delayed inputs follow their pins.
mkdir -p "$OUT"
if ! iverilog -g2012 -DFUNCTIONAL -I tb -s xcheck_tb -o "$OUT/xcheck_$KIND.vvp" \
        "${MODELS[@]}" "${DESIGN[@]}" tb/xcheck_tb.sv > "$OUT/build_$KIND.log" 2>&1; then
    grep -m 5 -i 'error' "$OUT/build_$KIND.log"
    fail "the four-state bench does not build, see $OUT/build_$KIND.log"
fi

# RUN
LOG="$OUT/xcheck_$KIND.log"
timeout "${MINUTES}m" vvp -n "$OUT/xcheck_$KIND.vvp" > "$LOG" 2>&1
code=$?
[ "$code" -eq 124 ] && fail "time-out after $MINUTES minutes, see $LOG"
[ "$code" -eq 0 ] || fail "simulator exit code $code, see $LOG"

# VERDICT
# A failed RTL assertion prints an ERROR line of the simulator's own.
grep -e '^UNKNOWN' -e '^ERROR' "$LOG" | head -n 10
summary=$(grep '^xcheck: ' "$LOG" | tail -n 1)
[ -n "$summary" ] || fail "no summary line in $LOG"
echo "$summary"
if grep -q '^XCHECK PASS$' "$LOG" && ! grep -q -e '^ERROR' -e '^XCHECK FAIL' "$LOG"; then
    echo "xcheck $KIND: PASS"
    exit 0
fi
fail "see $LOG"
