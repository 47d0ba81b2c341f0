"""The windows of the L that no screened draw of sign-off's DRC reaches.

Sign-off draws its DRC windows with a weight that follows the signal wiring
in each, so some windows never come up. This script takes the screen's table
of the windows that each seed draws, and for each window of the L that no
seed reaches it prints its place, its signal wiring from the routed DEF by
layer, and what lies over it: the SRAM macros and the share of the window
that they cover. A window with no signal wiring holds only the supply grid
and the cells' rails there.

    python3 scripts/drc_unreached.py --def occ_final.def --table screen/windows.json \
        --side 202.5 --grid 21 --notch 121.5 131.49
"""

import argparse
import collections
import json
import os
import re
import sys


def macros(text, units, platform):
    sizes = {}
    for master in set(re.findall(r"- \S+ (fakeram\S+) ", text)):
        for line in open(os.path.join(platform, "lef", master + ".lef")):
            if line.split()[:1] == ["SIZE"]:
                sizes[master] = (float(line.split()[1]), float(line.split()[3]))
    found = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fakeram\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        found.append((name, master, left, bottom, left + width, bottom + height))
    return found


def wiring(text, units, pitch, grid):
    """Signal wire length in each window, by layer, from the NETS section."""
    lengths = collections.defaultdict(lambda: collections.defaultdict(float))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for statement in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", text[start:end]):
        layer = statement.group(1)
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", statement.group(2))
        x = y = None
        previous = None
        for px, py in points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if previous is not None:
                add_segment(lengths, layer, previous, (x, y), units, pitch, grid)
            previous = (x, y)
    return lengths


def add_segment(lengths, layer, first, second, units, pitch, grid):
    (x0, y0), (x1, y1) = first, second
    x0, x1 = sorted((x0 / units, x1 / units))
    y0, y1 = sorted((y0 / units, y1 / units))
    if x1 > x0:
        row = min(grid - 1, int(y0 // pitch))
        column = int(x0 // pitch)
        while column < grid and column * pitch < x1:
            part = min(x1, (column + 1) * pitch) - max(x0, column * pitch)
            if part > 0:
                lengths[row * grid + column][layer] += part
            column += 1
    elif y1 > y0:
        column = min(grid - 1, int(x0 // pitch))
        row = int(y0 // pitch)
        while row < grid and row * pitch < y1:
            part = min(y1, (row + 1) * pitch) - max(y0, row * pitch)
            if part > 0:
                lengths[row * grid + column][layer] += part
            row += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True, help="the screen's windows.json")
    parser.add_argument("--side", type=float, required=True)
    parser.add_argument("--grid", type=int, required=True)
    parser.add_argument("--notch", type=float, nargs=2, required=True)
    args = parser.parse_args()
    pitch = args.side / args.grid
    notch_x, notch_y = args.notch
    inside = {row * args.grid + column for row in range(args.grid) for column in range(args.grid)
              if column * pitch < notch_x or row * pitch < notch_y}
    table = json.load(open(args.table))
    if not table:
        print(f"DRC UNREACHED FAIL: {args.table} holds no screened seed")
        return 1
    reached = set().union(*(set(windows) for windows in table.values()))
    left = sorted(inside - reached)

    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = macros(text, units, os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    lengths = wiring(text, units, pitch, args.grid)
    if not lengths:
        print(f"DRC UNREACHED FAIL: no signal wiring read from {args.def_path}")
        return 1

    print(f"{len(table)} seeds screened, {len(reached & inside)} of the {len(inside)} windows in the L reached, {len(left)} never")
    print("window (row,column) | box (um) | signal wiring (um) | over it")
    for window in left:
        row, column = divmod(window, args.grid)
        box = (column * pitch, row * pitch, (column + 1) * pitch, (row + 1) * pitch)
        over = []
        for name, master, left_x, bottom, right, top in placed:
            width = min(right, box[2]) - max(left_x, box[0])
            height = min(top, box[3]) - max(bottom, box[1])
            if width > 0 and height > 0:
                over.append(f"{name} ({master}) {100 * width * height / pitch ** 2:.0f}%")
        wires = lengths.get(window, {})
        total = sum(wires.values())
        layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(wires.items()))
        print(f"({row},{column}) | {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} | "
              f"{total:.1f}{' (' + layers + ')' if layers else ''} | {'; '.join(over) or 'standard cells only'}"
              f"{'; supply grid and rails only' if total == 0 else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
