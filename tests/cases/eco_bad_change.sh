#!/bin/sh
# Two copies of the ECO layout that the ECO check must reject: one with a
# counter flop's scan input moved onto a net of the patch, one with an unused
# spare inverter driving counter 4's event net beside its own driver.
set -e
eco=$1
work=$2
base=$3
counters=$4
mkdir -p "$work"
python3 - "$eco" "$work" "$base" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
base = open(sys.argv[3]).read()
pin = "( u_status.counters\\[264\\]$_DFF_P_ SI )"
marker = "- eco_counter4_event_held "
if text.count(pin) != 1 or marker not in text:
    sys.exit("the pins of the planted cases are not in the layout")
moved = text.replace(pin + " ", "").replace(" " + pin, "").replace(marker, marker + pin + " ", 1)
open(sys.argv[2] + "/moved_scan_pin.def", "w").write(moved)

# counter 4's event net of the base, and a spare inverter that drives nothing
event = re.search(r"^    - (\S+) [^;]*?\( u_status\.increment\\\[20\\\]\S* D \)", base, re.M | re.S)
spares = sorted(set(re.findall(r"^    - (spare_\S+_inv\S*) INV", text, re.M)))
free = [name for name in spares if f"( {name} Y )" not in text]
if not event or not free:
    sys.exit("no event net of counter 4 in the base, or no unused spare inverter")
net = f"    - {event.group(1)} ( "
if net not in text:
    sys.exit(f"the event net {event.group(1)} is not in the layout")
open(sys.argv[2] + "/second_driver.def", "w").write(text.replace(net, net + f"{free[0]} Y ) ( ", 1))
print(f"planted: {free[0]} drives {event.group(1)}")
PYTHON
for case in moved_scan_pin second_driver; do
    if python3 scripts/check_eco.py "$base" "$work/$case.def" "$counters" > "$work/$case.log" 2>&1; then
        echo "the ECO check passed $case"
        exit 1
    fi
    sh scripts/expected.sh "$work/$case.log" "^FAIL" 1
done
echo "CASE PASS: the ECO check rejects a moved scan input and a second driver on counter 4's event net"
