#!/bin/sh
# usage: expected.sh LOG PATTERN [COUNT]
# The evidence of a planted case: the check's rejection of the planted input
# is what the case asks for, so the lines of LOG that match the extended
# regular expression PATTERN, at most COUNT of them (all by default), are
# printed after '  expected: '. Exits 1 when no line matches.
log=$1
pattern=$2
count=${3:-0}
if [ "$count" -gt 0 ]; then
    lines=$(grep -m "$count" -E -- "$pattern" "$log" 2>/dev/null)
else
    lines=$(grep -E -- "$pattern" "$log" 2>/dev/null)
fi
[ -n "$lines" ] || { echo "the planted case's log $log has no line matching '$pattern'"; exit 1; }
echo "$lines" | sed 's/^/  expected: /'
