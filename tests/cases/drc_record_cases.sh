#!/bin/sh
# Usage: drc_record_cases.sh DRAW_FOLDER DRAW_LOG TABLE SEED WORK
# The record of a DRC draw must refuse a draw whose log shows a failed DRC
# check, and a draw whose windows are not the screen's for its seed.
set -e
folder=$1 log=$2 table=$3 seed=$4 work=$5
rm -rf "$work"
mkdir -p "$work"
sed 's/^PASS\( *drc \)/FAIL\1/' "$log" > "$work/failed.log"
python3 - "$table" "$seed" "$work/moved.json" <<'PY'
import json, sys
table = json.load(open(sys.argv[1]))
windows = table[sys.argv[2]]
table[sys.argv[2]] = sorted(set(windows[1:]) | {max(windows) + 1 if max(windows) < 440 else min(windows) - 1})
json.dump(table, open(sys.argv[3], "w"))
PY
record() { python3 scripts/drc_record.py --seed "$seed" --folder "$folder" --digest 0 --side 202.5 --grid 21 "$@"; }
record --log "$log" --table "$table" > /dev/null
if record --log "$work/failed.log" --table "$table" > "$work/failed.out" 2>&1; then
    echo "the draw record took a draw whose DRC check failed"; exit 1
fi
sh scripts/expected.sh "$work/failed.out" "^DRC RECORD FAIL" 1
if record --log "$log" --table "$work/moved.json" > "$work/moved.out" 2>&1; then
    echo "the draw record took a draw whose windows are not the screen's"; exit 1
fi
sh scripts/expected.sh "$work/moved.out" "^DRC RECORD FAIL" 1
echo "CASE PASS: the draw record refuses a failed draw and a draw with other windows than the screen's"
