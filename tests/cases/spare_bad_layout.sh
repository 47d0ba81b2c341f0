#!/bin/sh
# The spare check must fail on a final layout in which one spare has moved
# by a site, one has been resized and one drives a logic net.
set -e
final=$1
work=$2
mkdir -p "$work"
awk '
    /^COMPONENTS/ { in_components = 1 }
    /^END COMPONENTS/ { in_components = 0 }
    in_components && $2 == "spare_g010_nand2" { match($0, /\( -?[0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3); sub(/\( -?[0-9]+ /, "( " x + 54 " ") }
    in_components && $2 == "spare_g011_inv" { sub(/INVx2_/, "INVx3_") }
    /^NETS/ { in_nets = 1 }
    /^END NETS/ { in_nets = 0 }
    in_nets && /^ *- / && $2 !~ /^spare_/ && !connected { sub(/ \( /, " ( spare_g012_nor2 Y ) ( "); connected = 1 }
    { print }
' "$final" > "$work/bad.def"
if SPARES_DEF="$work/bad.def" SETTINGS=flow/config.tcl openroad -no_init -no_splash -exit scripts/check_spares.tcl > "$work/bad.log" 2>&1; then
    echo "spare check passed a moved, a resized and a connected spare"
    exit 1
fi
grep -q "FAIL  spare_g010_nand2 moved" "$work/bad.log"
grep -q "FAIL  spare_g011_inv resized" "$work/bad.log"
grep -q "FAIL  spare_g012_nor2/Y drives" "$work/bad.log"
sh scripts/expected.sh "$work/bad.log" "^FAIL"
echo "CASE PASS: spare check rejects a moved, a resized and a connected spare"
