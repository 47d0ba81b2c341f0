#!/bin/sh
# Usage: layout_compare_planted.sh BASE_GDS CHANGE_WINDOWS DECK WORK
# A copy of the released GDS with one small M3 rectangle added in a window
# that the change does not touch must fail the layout comparison, and that
# window must lose the released layout's draws.
set -e
base=$1 change=$2 deck=$3 work=$4
rm -rf "$work"
mkdir -p "$work"

# PLANTED RECTANGLE
# The window farthest from every window of the change, in the L, so that
# the planted shape cannot pass for part of the change.
window=$($PYTHON_EXE - "$base" "$change" "$work/planted.gds" <<'PY'
import sys
import klayout.db as kdb
base, change, planted = sys.argv[1:4]
side, grid, notch = 202.5, 21, (121.5, 131.49)
pitch = side / grid
listed = {int(line.split()[0]) for line in open(change) if line.strip() and not line.startswith("#")}
inside = [row * grid + column for row in range(grid) for column in range(grid)
          if column * pitch < notch[0] or row * pitch < notch[1]]
def distance(window):
    row, column = divmod(window, grid)
    return min(max(abs(row - r), abs(column - c)) for r, c in (divmod(other, grid) for other in listed))
window = max((window for window in inside if window not in listed), key=lambda window: (distance(window), -window))
layout = kdb.Layout()
layout.read(base)
top = layout.top_cell()
row, column = divmod(window, grid)
x, y = (column + 0.5) * pitch, (row + 0.5) * pitch
top.shapes(layout.layer(30, 0)).insert(kdb.DBox(x, y, x + 0.2, y + 0.018))
layout.write(planted)
print(window)
PY
)
row=$((window / 21)) column=$((window % 21))

# COMPARISON
if $PYTHON_EXE scripts/layout_compare.py --base "$base" --changed "$work/planted.gds" --deck "$deck" \
        --side 202.5 --grid 21 --notch 121.5 131.49 --change "$change" --out "$work/compare.txt" > "$work/compare.log" 2>&1; then
    echo "the layout comparison passed a GDS with an M3 rectangle planted in window ($row,$column)"; exit 1
fi
sh scripts/expected.sh "$work/compare.log" "^LAYOUT COMPARE FAIL: window \($row,$column\)," || {
    echo "the layout comparison failed, but not on the planted window ($row,$column):"; cat "$work/compare.log"; exit 1; }
awk -v window="$window" '$1 == window && $4 == "changed" { found = 1 } END { exit !found }' "$work/compare.txt" || {
    echo "window ($row,$column) keeps the released draws though an M3 rectangle was planted in it"; exit 1; }
echo "CASE PASS: the layout comparison fails on an M3 rectangle planted in window ($row,$column), which then loses the released draws"
