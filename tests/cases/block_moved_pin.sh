#!/bin/sh
# The block comparison must fail on a copy of the derivative whose depth_sof
# pin is moved one pin pitch (576 nm) north in both its abstract and its DEF.
set -e
platform=$1
reference_lef=$2
reference_def=$3
block_lef=$4
block_def=$5
work=$6
mkdir -p "$work"
awk '
    $1 == "PIN" && $2 == "depth_sof" { moving = 1 }
    moving && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.576); $5 = sprintf("%.3f", $5 + 0.576); $0 = "      " $0 }
    moving && $1 == "END" && $2 == "depth_sof" { moving = 0 }
    { print }
' "$block_lef" > "$work/moved.lef"
awk '
    /^PINS/ { in_pins = 1 }
    /^END PINS/ { in_pins = 0 }
    in_pins && /^ *- depth_sof / { moving = 1 }
    moving && /(FIXED|PLACED) \(/ { match($0, /\( -?[0-9]+ -?[0-9]+ \)/); split(substr($0, RSTART + 2, RLENGTH - 4), point, " ");
        $0 = substr($0, 1, RSTART - 1) "( " point[1] " " point[2] + 576 " )" substr($0, RSTART + RLENGTH); moving = 0 }
    { print }
' "$block_def" > "$work/moved.def"
cmp -s "$block_lef" "$work/moved.lef" && { echo "the case moved no pin in the abstract"; exit 1; }
cmp -s "$block_def" "$work/moved.def" && { echo "the case moved no pin in the DEF"; exit 1; }
if python3 scripts/compare_blocks.py --platform "$platform" "$reference_lef" "$reference_def" "$work/moved.lef" "$work/moved.def" > "$work/moved.log" 2>&1; then
    echo "block comparison passed a moved depth_sof pin"
    exit 1
fi
grep -q "BLOCK COMPARE FAIL: pin depth_sof differs in its shapes" "$work/moved.log"
grep -q "BLOCK COMPARE FAIL: layout pin depth_sof differs in origin" "$work/moved.log"
grep -q "BLOCK COMPARE FAIL: the pin tables differ" "$work/moved.log"
echo "CASE PASS: block comparison rejects a moved depth_sof pin"
