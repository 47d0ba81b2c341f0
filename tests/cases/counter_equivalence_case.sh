#!/bin/sh
# Release 1.2's netlist lets the error counters wrap, so the proof against
# the fixed RTL must show a difference. A proof that ends without a verdict
# does not count as one.
out=$1
shift
status=0
"$@" > "$out.log" 2>&1 || status=$?
case $status in
  0) cat "$out.log"; echo "the counter proof passed release 1.2's netlist"; exit 1 ;;
  1) sh scripts/expected.sh "$out.log" "FAIL: not equivalent" || exit 1
     echo "CASE PASS: the counter proof rejects release 1.2's netlist, whose error counters wrap" ;;
  *) cat "$out.log"; echo "the counter proof gave no verdict on release 1.2's netlist (exit $status)"; exit 1 ;;
esac
