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

# PLANTED CASE
# The copy links every file but the edited view, so the large SPEFs and the
# GDS are not copied.
TEMPORARY=$(mktemp -d)
trap 'rm -rf "$TEMPORARY"' EXIT
[ -d "$VIEWS" ] || { echo "missing views folder: $VIEWS"; exit 1; }
if ! python3 tests/cases/views_drop_pin.py "$VIEWS" "$TEMPORARY/views"; then
    echo "planted case not written from $VIEWS"
    exit 1
fi

# CHECK ON THE BAD COPY
# Only a failure of the timing-view item counts, so that a missing tool or
# a broken netlist is not taken for the planted fault.
scripts/check_views.sh --views "$TEMPORARY/views" --out "$TEMPORARY/check" | tee "$TEMPORARY/check.txt"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q '^FAIL 3 timing views: func fast: no pin verdict_valid' "$TEMPORARY/check.txt"; then
    echo "check_views.sh failed on a func fast view without verdict_valid, as it must"
    exit 0
fi
echo "check_views.sh did not fail on a func fast view without verdict_valid"
exit 1
