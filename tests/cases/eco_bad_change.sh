#!/bin/sh
# Two copies of the ECO layout that the ECO check must reject: one with a
# counter flop's scan input moved onto a net of the patch, one with an unused
# spare inverter driving an event net beside its own driver.
set -e
eco=$1
work=$2
base=$3
counters=$4
mkdir -p "$work"
python3 - "$eco" "$work" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
pin = "( u_status.counters\\[264\\]$_DFF_P_ SI )"
marker = "- eco_counter4_event_held "
if text.count(pin) != 1 or marker not in text:
    sys.exit("the pins of the planted cases are not in the layout")
moved = text.replace(pin + " ", "").replace(" " + pin, "").replace(marker, marker + pin + " ", 1)
open(sys.argv[2] + "/moved_scan_pin.def", "w").write(moved)
net = "    - _34991_ ( "
if net not in text or "( spare_s0_inv_1 Y )" in text:
    sys.exit("the net of the second case is not in the layout, or the spare is in use")
open(sys.argv[2] + "/second_driver.def", "w").write(text.replace(net, net + "spare_s0_inv_1 Y ) ( ", 1))
PYTHON
for case in moved_scan_pin second_driver; do
    if python3 scripts/check_eco.py "$base" "$work/$case.def" "$counters" > "$work/$case.log" 2>&1; then
        echo "the ECO check passed $case"
        exit 1
    fi
    grep -m1 "^FAIL" "$work/$case.log"
done
