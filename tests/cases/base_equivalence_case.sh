#!/bin/sh
# The base equivalence must fail when the released RTL is changed: here each
# status counter counts in steps of two.
set -e
out=$1
shift
if BASE_EDIT='rtl/occ_status.sv:s/counters\[index\] + 32.(increment\[index\])/counters[index] + 32'"'"'(increment[index]) + 32'"'"'(increment[index])/' \
    "$@" > "$out.log" 2>&1; then
  cat "$out.log"; echo "base equivalence passed a changed base RTL"; exit 1
fi
grep "^BASE EQUIVALENCE FAIL" "$out.log"
grep -q "increment\[index\]) + 32'(increment" "$out/base/rtl/occ_status.sv" || { echo "the planted change was not made"; exit 1; }
