#!/bin/sh
# A proof against an RTL must fail when that RTL is changed: here each status
# counter counts in steps of two. A proof that ends without a verdict does
# not count as a failure.
out=$1
shift
status=0
RTL_EDIT='occ_status.sv:s/counters\[index\] + 32.(increment\[index\])/counters[index] + 32'"'"'(increment[index]) + 32'"'"'(increment[index])/' \
  "$@" > "$out.log" 2>&1 || status=$?
grep -q "increment\[index\]) + 32'(increment" "$out/design/rtl/occ_status.sv" || { cat "$out.log"; echo "the planted change was not made"; exit 1; }
case $status in
  0) cat "$out.log"; echo "the proof passed a changed RTL"; exit 1 ;;
  1) sh scripts/expected.sh "$out.log" "FAIL: not equivalent" || exit 1
     echo "CASE PASS: the proof rejects an RTL whose status counters count in steps of two" ;;
  *) cat "$out.log"; echo "the proof gave no verdict on a changed RTL (exit $status)"; exit 1 ;;
esac
