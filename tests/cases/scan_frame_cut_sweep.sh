#!/bin/sh
# Writes a copy of a netlist in which the top bit of one bank's sweep counter
# loads 1, so that the bank skips its sweep after every core reset and keeps
# the words that the scan shift wrote.
set -e
netlist=$1
cut=$2
bank=${3:-2}
mkdir -p "$(dirname "$cut")"
awk -v register="\\\\u_bank_${bank}.sweep_count[8]" '
    index($0, register) && $1 ~ /^SDF/ { inside = 1 }
    inside && /\.D\(/ { sub(/\.D\([^()]*\)/, ".D(1'"'"'b1)"); done = 1 }
    inside && /\);/ { inside = 0 }
    { print }
    END { if (!done) { print "no register " register " in the netlist" > "/dev/stderr"; exit 1 } }
' "$netlist" > "$cut"
