#!/usr/bin/env bash
# Usage: scripts/check_views_fails.sh [--views DIR]
set -u

VIEWS=build/flow/results/ihp-sg13g2/nunatak_fw/base/views

while [ $# -gt 0 ]; do
    case "$1" in
        --views) VIEWS=$(realpath -ms "$2"); shift 2 ;;
        *) echo "unknown argument $1"; exit 1 ;;
    esac
done
cd "$(dirname "$0")/.." || exit 1

# PLANTED CASES
# The copy links every file but the edited views, so the large SPEFs and the
# GDS are not copied. Each planted fault is the first that its item
# reports. The key_valid cut takes the pin's partial metal areas as well, so
# item 4 logs it too, after clk.
TEMPORARY=$(mktemp -d)
trap 'rm -rf "$TEMPORARY"' EXIT
[ -d "$VIEWS" ] || { echo "missing views folder: $VIEWS"; exit 1; }
if ! python3 tests/cases/views_drop_pin.py "$VIEWS" "$TEMPORARY/views" ||
    ! python3 tests/cases/views_antenna_off.py "$TEMPORARY/views" ||
    ! python3 tests/cases/views_partial_metal_off.py "$TEMPORARY/views" ||
    ! python3 tests/cases/views_source_helper.py "$TEMPORARY/views"; then
    echo "planted cases not written from $VIEWS"
    exit 1
fi

# CHECK ON THE BAD COPY
# Only the failures of the planted items count, so that a missing tool or
# a broken netlist is not taken for a planted fault.
scripts/check_views.sh --views "$TEMPORARY/views" --out "$TEMPORARY/check" | tee "$TEMPORARY/check.txt"
status=${PIPESTATUS[0]}
missed=()
grep -q '^FAIL 3 antenna areas: pin key_valid states 0.0000 um2 of gate area' "$TEMPORARY/check.txt" ||
    missed+=("a LEF pin without its antenna areas")
grep -q '^FAIL 4 partial metal areas: pin clk has no partial metal area on its pin layer Metal3' "$TEMPORARY/check.txt" ||
    missed+=("a LEF pin without its partial metal area")
grep -q '^FAIL 5 timing views: func fast: no pin verdict_valid' "$TEMPORARY/check.txt" ||
    missed+=("a func fast view without verdict_valid")
grep -q '^FAIL 7 mode constraints: func slow: nunatak_fw_func_slow.sdc has "source /opt/signoff/sdc.tcl"' "$TEMPORARY/check.txt" ||
    missed+=("a func slow SDC that sources the sign-off helper")
if [ "$status" -ne 0 ] && [ ${#missed[@]} -eq 0 ]; then
    echo "check_views.sh failed on the 4 planted faults, as it must"
    exit 0
fi
[ "$status" -eq 0 ] && echo "check_views.sh passed the planted views"
for case in "${missed[@]}"; do
    echo "check_views.sh did not fail on $case"
done
exit 1
