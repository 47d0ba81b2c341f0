#!/bin/sh
# The floorplan check must fail on a copy of a placed design filled 1% above
# the top of its block's utilization band, and on that copy alone.
set -e
placed=$1
work=$2
mkdir -p "$work"
if ! CASE_DEF="$placed" CASE_OUT="$work/dense.def" CASE_ABOVE=1 SETTINGS=flow/config.tcl \
        openroad -no_init -no_splash -exit tests/cases/floorplan_utilization.tcl > "$work/dense_copy.log" 2>&1; then
    tail -5 "$work/dense_copy.log"
    exit 1
fi
grep '^CASE' "$work/dense_copy.log"
if DEF="$work/dense.def" SETTINGS=flow/config.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/dense.log" 2>&1; then
    echo "floorplan check passed a design above its utilization band"
    exit 1
fi
sh scripts/expected.sh "$work/dense.log" "^FAIL"
grep -q "FAIL  placed utilization" "$work/dense.log"
test "$(grep -c '^FAIL' "$work/dense.log")" -eq 1
echo "CASE PASS: floorplan check rejects a design above its utilization band"
