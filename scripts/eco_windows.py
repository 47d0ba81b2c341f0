import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from eco_splice import read_nets, split_entry  # noqa: E402


def cell_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statement_boxes(statement, units, widths):
    # A routed statement is 'LAYER ( x y [ext] ) ( x y ) ...' with optional VIA or RECT words.
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points = []
    rect = None
    index = 1
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) >= 2:
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                last = (x, y)
                points.append(last)
            index = close + 1
        elif word == "RECT":
            values = [float(value) for value in words[index + 2:index + 6]]
            rect = values
            index += 7
        else:
            index += 1
    half = widths.get(layer, 0.05) / 2
    boxes = []
    if rect and points:
        x, y = points[-1]
        boxes.append((x / units + rect[0] / units, y / units + rect[1] / units,
                      x / units + rect[2] / units, y / units + rect[3] / units))
    elif points:
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append((min(x1, x2) / units - half, min(y1, y2) / units - half,
                          max(x1, x2) / units + half, max(y1, y2) / units + half))

        # 0.1 um round each point covers a via's enclosures and a wire's end
        for x, y in points:
            boxes.append((x / units - 0.1, y / units - 0.1, x / units + 0.1, y / units + 0.1))
    return boxes


def windows_of(box, pitch, grid):
    left, bottom, right, top = box
    first_column = max(0, int(left // pitch))
    last_column = min(grid - 1, int(right // pitch))
    first_row = max(0, int(bottom // pitch))
    last_row = min(grid - 1, int(top // pitch))
    return {row * grid + column for row in range(first_row, last_row + 1)
            for column in range(first_column, last_column + 1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("spares_used")
    parser.add_argument("out")
    parser.add_argument("--side", type=float, default=202.5)
    parser.add_argument("--grid", type=int, default=21)
    parser.add_argument("--notch", type=float, nargs=2, help="inner corner of the notch in um")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()
    pitch = args.side / args.grid

    text = open(args.eco).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.032}

    # WIRING ADDED OR REMOVED
    _, _, _, base, base_order = read_nets(args.base)
    _, _, _, eco, eco_order = read_nets(args.eco)
    touched = {}
    statements = {"added": 0, "removed": 0}
    for name in sorted(set(base_order) | set(eco_order)):
        old = split_entry(base[name])[1] if name in base else []
        new = split_entry(eco[name])[1] if name in eco else []
        if old == new:
            continue
        old_set, new_set = set(old), set(new)
        for kind, changed in (("added", [s for s in new if s not in old_set]),
                              ("removed", [s for s in old if s not in new_set])):
            for statement in changed:
                statements[kind] += 1
                boxes = statement_boxes(statement, units, widths)
                if not boxes:
                    print(f"ECO WINDOWS FAIL: no shape read from '{statement}' of {name}")
                    return 1
                for box in boxes:
                    for window in windows_of(box, pitch, args.grid):
                        touched.setdefault(window, set()).add("wiring")

    # SPARES CONNECTED
    used = {line.strip() for line in open(args.spares_used) if line.strip()}
    sizes = cell_sizes(args.platform)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = 0
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", components):
        if name not in used:
            continue
        if master not in sizes:
            print(f"ECO WINDOWS FAIL: no size for {master} of {name}")
            return 1
        width, height = sizes[master]
        left, bottom = float(x) / units, float(y) / units
        for window in windows_of((left, bottom, left + width, bottom + height), pitch, args.grid):
            touched.setdefault(window, set()).add("spare")
        found += 1
    if found != len(used):
        print(f"ECO WINDOWS FAIL: {len(used)} spares listed as used, {found} placed in {args.eco}")
        return 1

    if args.notch:
        notch = sorted(window for window in touched
                       if window % args.grid * pitch >= args.notch[0] and window // args.grid * pitch >= args.notch[1])
        if notch:
            print(f"ECO WINDOWS FAIL: windows {notch} of the change lie in the notch")
            return 1

    with open(args.out, "w") as handle:
        for window in sorted(touched):
            handle.write(f"{window} {window // args.grid} {window % args.grid} {'+'.join(sorted(touched[window]))}\n")
    print(f"ECO WINDOWS {len(touched)} windows touched: {statements['added']} statements added, "
          f"{statements['removed']} removed, {found} spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
