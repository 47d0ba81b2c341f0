"""Which DRC windows of the die the sign-off runs covered.

Sign-off checks a sample of the die's windows in each run and leaves each
window's clip as windowN.gds in its drc folder. The clip holds the shapes
of one window and of a thin margin round it, so the median of its shape
centres lies inside the window and names it on the grid. Windows wholly in
the notch hold no layout and are never drawn. The script prints each draw's
windows and the union of all draws, and fails unless every window that
reaches into the L is in the union.

    python3 scripts/drc_windows.py --side 202.5 --grid 21 --notch 121.5 131.49 DRC_FOLDER...
"""

import argparse
import glob
import os
import statistics
import sys

import klayout.db as kdb


def window_of(path, pitch, grid):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        for shape in top.each_shape(index):
            box = shape.bbox()
            if box.empty():
                continue
            xs.append((box.left + box.right) / 2 * layout.dbu)
            ys.append((box.bottom + box.top) / 2 * layout.dbu)
    if not xs:
        return None
    column = min(grid - 1, int(statistics.median(xs) // pitch))
    row = min(grid - 1, int(statistics.median(ys) // pitch))
    return row * grid + column


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--side", type=float, required=True, help="die side in um")
    parser.add_argument("--grid", type=int, required=True, help="windows along a side")
    parser.add_argument("--notch", type=float, nargs=2, required=True, help="inner corner of the notch in um")
    parser.add_argument("--cover", help="file of the windows that must be checked")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    pitch = args.side / args.grid
    notch_x, notch_y = args.notch
    inside = {row * args.grid + column for row in range(args.grid) for column in range(args.grid)
              if column * pitch < notch_x or row * pitch < notch_y}
    wanted = inside
    scope = "in the L"
    if args.cover:
        wanted = {int(line.split()[0]) for line in open(args.cover) if line.strip()}
        scope = f"listed in {args.cover}"
        if not wanted:
            print(f"DRC WINDOWS FAIL: {args.cover} lists no window")
            return 1
        if wanted - inside:
            print(f"DRC WINDOWS FAIL: {args.cover} lists windows {sorted(wanted - inside)} outside the L")
            return 1
    total = len(wanted)

    union = set()
    status = 0
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            print(f"DRC WINDOWS FAIL: no window clips in {folder}")
            status = 1
            continue
        found = [window_of(clip, pitch, args.grid) for clip in clips]
        empty = found.count(None)
        named = {window for window in found if window is not None}
        if named - inside:
            print(f"DRC WINDOWS FAIL: {folder}: windows {sorted(named - inside)} lie in the notch")
            status = 1
        if len(named) + empty != len(clips):
            print(f"DRC WINDOWS FAIL: {folder}: {len(clips)} clips name only {len(named)} windows")
            status = 1
        new = len((named & wanted) - union)
        union |= named & wanted
        print(f"{folder}: {len(clips)} windows, {empty} without shapes, {new} new, union {len(union)} of the {total} {scope}")

    missing = sorted(wanted - union)
    if missing:
        listed = ", ".join(f"({window // args.grid},{window % args.grid})" for window in missing[:20])
        print(f"DRC WINDOWS FAIL: {len(missing)} of the {total} windows {scope} never checked, (row,column) {listed}")
        status = 1
    if status == 0:
        print(f"DRC WINDOWS PASS: all {total} windows {scope} checked in {len(args.folders)} draws")
    return status


if __name__ == "__main__":
    sys.exit(main())
