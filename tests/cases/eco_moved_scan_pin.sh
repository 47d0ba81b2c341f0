#!/bin/sh
# A copy of the ECO layout whose scan input of one counter flop was moved onto
# a net of the patch. The ECO check must reject it.
set -e
eco=$1
work=$2
mkdir -p "$work"
python3 - "$eco" "$work/moved_scan_pin.def" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
pin = "( u_status.counters\\[264\\]$_DFF_P_ SI )"
if text.count(pin) != 1:
    sys.exit("the scan pin to move is not in the layout")
text = text.replace(pin + " ", "").replace(" " + pin, "")
marker = "- eco_counter4_event_held "
if marker not in text:
    sys.exit("the patch net to move onto is not in the layout")
text = text.replace(marker, marker + pin + " ", 1)
open(sys.argv[2], "w").write(text)
PYTHON
if python3 scripts/check_eco.py "$3" "$work/moved_scan_pin.def" "$4" > "$work/check_eco.log" 2>&1; then
    echo "the ECO check passed a moved scan input"
    exit 1
fi
grep -m2 "^FAIL\|ECO CHECK FAIL" "$work/check_eco.log"
