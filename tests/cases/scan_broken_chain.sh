#!/bin/sh
# Writes a copy of a stitched netlist in which the scan input of one register
# deep in the chains is tied low, so that its chain no longer shifts through.
set -e
netlist=$1
broken=$2
target=${3:-1000}
mkdir -p "$(dirname "$broken")"
awk -v target="$target" '
    /^ *SDFH/ { flops++ }
    flops == target && !done && /\.SI\(/ { sub(/\.SI\([^()]*\)/, ".SI(1'"'"'b0)"); done = 1 }
    { print }
    END { if (!done) { print "no scan register " target " in the netlist" > "/dev/stderr"; exit 1 } }
' "$netlist" > "$broken"
