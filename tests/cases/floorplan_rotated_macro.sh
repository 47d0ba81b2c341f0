#!/bin/sh
# The floorplan check must fail on a placed design whose first SRAM is turned
# upside down (R180) and whose depth_valid pin sits on the south edge.
set -e
placed=$1
work=$2
mkdir -p "$work"
awk -v macro="${BANK_MACRO:-fakeram_256x128}" '
    /^COMPONENTS/ { in_components = 1 }
    in_components && $0 ~ macro && !rotated { sub(/ (N|FN) ;/, " S ;"); rotated = 1 }
    /^PINS/ { in_pins = 1 }
    /^END PINS/ { in_pins = 0 }
    in_pins && /- depth_valid / { moving = 1 }
    moving && /(FIXED|PLACED) \(/ { sub(/(FIXED|PLACED) \( [0-9-]+ [0-9-]+ \) [A-Z]+/, "FIXED ( 60000 42 ) N"); moving = 0 }
    { print }
' "$placed" > "$work/rotated.def"
if DEF="$work/rotated.def" SETTINGS=flow/config.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/rotated.log" 2>&1; then
    echo "floorplan check passed a rotated macro and a misplaced pin"
    exit 1
fi
grep -q "FAIL  u_bank_.*upright (R180)" "$work/rotated.log"
grep -q "FAIL  every signal pin on its edge.*depth_valid on south" "$work/rotated.log"
echo "CASE PASS: floorplan check rejects a rotated macro and a misplaced pin"
