#!/bin/sh
# Writes a copy of a netlist in which hresetn no longer reaches the reset of
# the GAIN register, so that every bit of it holds through the bus reset and
# keeps whatever the scan shift left.
set -e
netlist=$1
cut=$2
mkdir -p "$(dirname "$cut")"
awk '
    /^ *SDFH/ && index($0, "\\u_regs.gain[") { inside = 1; bit = $2; sub(/.*gain\[/, "", bit); sub(/\].*/, "", bit) }
    inside && match($0, /\.QN\([^()]*\)/) { output_net[bit] = substr($0, RSTART + 4, RLENGTH - 5) }
    inside && match($0, /\.D\([^()]*\)/) {
        data_net[bit] = substr($0, RSTART + 3, RLENGTH - 4)
        if (FNR != NR) sub(/\.D\([^()]*\)/, ".D(gain_hold_" bit ")")
    }
    inside && /\);/ { inside = 0; if (FNR == NR) bits++ }
    FNR == NR { next }

    # The new nets go ahead of the first declaration and their drivers at the end.
    /^ *wire / && !declared {
        if (bits != 8) { print "found " bits + 0 " of the 8 GAIN registers in the netlist" > "/dev/stderr"; exit 1 }
        for (b = 0; b < 8; b++) print " wire gain_hold_" b ";"
        declared = 1
    }
    /^endmodule/ {
        for (b = 0; b < 8; b++) print " assign gain_hold_" b " = hresetn ? " data_net[b] " : ~" output_net[b] ";"
    }
    { print }
' "$netlist" "$netlist" > "$cut"
