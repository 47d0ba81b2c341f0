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
import re
import statistics
import subprocess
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


def draw(args, pitch, inside, wanted, union, drawn):
    scale = 3.0
    side = args.side * scale
    commands = [f"viewbox 0 0 {side:.0f} {side:.0f}", "fill white", f"rectangle 0 0 {side:.0f} {side:.0f}"]

    # MACROS
    if args.def_path:
        text = open(args.def_path).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        sizes = {}
        platform = os.environ.get("PLATFORM_DIR", "")
        for master in set(re.findall(r"- \S+ (fakeram\S+) ", text)):
            for line in open(os.path.join(platform, "lef", master + ".lef")):
                if line.split()[:1] == ["SIZE"]:
                    sizes[master] = (float(line.split()[1]), float(line.split()[3]))
        for master, x, y in re.findall(r"- \S+ (fakeram\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
            width, height = sizes[master]
            left, bottom = float(x) / units, float(y) / units
            commands.append(f"fill #d8d8d8 stroke none rectangle {left * scale:.1f},{side - (bottom + height) * scale:.1f} "
                            f"{(left + width) * scale:.1f},{side - bottom * scale:.1f}")

    # WINDOWS
    for window in range(args.grid * args.grid):
        row, column = divmod(window, args.grid)
        left, top = column * pitch * scale, side - (row + 1) * pitch * scale
        box = f"rectangle {left:.1f},{top:.1f} {left + pitch * scale:.1f},{top + pitch * scale:.1f}"
        if window not in inside:
            commands.append(f"fill #555555 stroke none {box}")
        elif window in wanted:
            colour = "#2060d0a0" if window in union else "#e02020a0"
            commands.append(f"fill {colour} stroke none {box}")
        elif window in drawn:
            commands.append(f"fill #60c06050 stroke none {box}")
        commands.append(f"fill none stroke #999999 stroke-width 0.5 {box}")
    with open(args.picture + ".mvg", "w") as handle:
        handle.write("\n".join(commands) + "\n")
    subprocess.run(["convert", "mvg:" + args.picture + ".mvg", args.picture], check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--side", type=float, required=True, help="die side in um")
    parser.add_argument("--grid", type=int, required=True, help="windows along a side")
    parser.add_argument("--notch", type=float, nargs=2, required=True, help="inner corner of the notch in um")
    parser.add_argument("--cover", help="file of the windows that must be checked")
    parser.add_argument("--picture", help="PNG of the windows over the die, with the macros of --def")
    parser.add_argument("--def", dest="def_path", help="layout whose macros the picture shows")
    parser.add_argument("--records", help="record of passed draws (scripts/drc_record.py) instead of clip folders")
    parser.add_argument("--digest", help="with --records: the DEF digest whose draws count")
    parser.add_argument("folders", nargs="*")
    args = parser.parse_args()
    pitch = args.side / args.grid
    notch_x, notch_y = args.notch
    inside = {row * args.grid + column for row in range(args.grid) for column in range(args.grid)
              if column * pitch < notch_x or row * pitch < notch_y}
    wanted = inside
    scope = "in the L"
    if args.cover:
        wanted = {int(line.split()[0]) for line in open(args.cover) if line.strip() and not line.startswith("#")}
        scope = f"listed in {args.cover}"
        if not wanted:
            print(f"DRC WINDOWS FAIL: {args.cover} lists no window")
            return 1
        if wanted - inside:
            print(f"DRC WINDOWS FAIL: {args.cover} lists windows {sorted(wanted - inside)} outside the L")
            return 1
    total = len(wanted)

    union = set()
    drawn_all = set()
    status = 0
    draws = []
    if args.records:
        if not args.digest:
            print("DRC WINDOWS FAIL: --records needs --digest")
            return 1
        for line in open(args.records):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 8 or fields[0] != "seed" or fields[2] != "def" or fields[6] != "windows":
                print(f"DRC WINDOWS FAIL: {args.records}: unread line: {line.strip()}")
                return 1
            if fields[3] == args.digest:
                found = [int(window) for window in fields[7].split(",")]
                draws.append((f"seed {fields[1]} (sign-off {fields[5]})", found, len(found)))
        if not draws:
            print(f"DRC WINDOWS FAIL: {args.records} holds no draw of the DEF with digest {args.digest[:8]}...")
            return 1
    elif not args.folders:
        print("DRC WINDOWS FAIL: no draw folders given")
        return 1
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            print(f"DRC WINDOWS FAIL: no window clips in {folder}")
            status = 1
            continue
        draws.append((folder, [window_of(clip, pitch, args.grid) for clip in clips], len(clips)))

    for name, found, count in draws:
        empty = found.count(None)
        named = {window for window in found if window is not None}
        if named - inside:
            print(f"DRC WINDOWS FAIL: {name}: windows {sorted(named - inside)} lie in the notch")
            status = 1
        if not args.records and len(named) + empty != count:
            print(f"DRC WINDOWS FAIL: {name}: {count} clips name only {len(named)} windows")
            status = 1
        drawn_all |= named
        new = len((named & wanted) - union)
        union |= named & wanted
        print(f"{name}: {count} windows, {empty} without shapes, {new} new, union {len(union)} of the {total} {scope}")

    if args.picture:
        draw(args, pitch, inside, wanted, union, drawn_all)

    missing = sorted(wanted - union)
    if missing:
        listed = ", ".join(f"({window // args.grid},{window % args.grid})" for window in missing[:20])
        print(f"DRC WINDOWS FAIL: {len(missing)} of the {total} windows {scope} never checked, (row,column) {listed}")
        status = 1
    if status == 0:
        print(f"DRC WINDOWS PASS: all {total} windows {scope} checked in {len(draws)} draws")
    return status


if __name__ == "__main__":
    sys.exit(main())
