"""DRC coverage of a metal-only change's layout, window by window.

Every window of the L must be checked in one of three ways: by a passed
draw on the changed layout's DEF; by a passed draw on the released DEF,
where the layout comparison (scripts/layout_compare.py) finds the window
unchanged within the deck's largest rule distance; or not at all, where no
screened seed reaches it, with the cause from scripts/drc_unreached.py. The
windows that the change touches must be reached by a screened seed on the
changed layout, and are counted as checked only by draws on that layout.

The table lists every window; the seeds whose draws check the windows left
to the changed layout are picked from the screen.

    python3 scripts/eco_drc_windows.py --side 202.5 --grid 21 --notch 121.5 131.49 \
        --change change_windows.txt --compare compare.txt --table occ4_eco_screen.json \
        --unreached occ4_eco_unreached.txt --records occ4_eco_draws.txt --digest SHA \
        --base-records occ4_draws.txt --base-digest SHA --out coverage.txt
"""

import argparse
import json
import os
import re
import sys


def read_records(path, digest):
    """Windows checked by the record's passed draws of one DEF, with their seeds."""
    checked = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 8 or fields[0] != "seed" or fields[2] != "def" or fields[6] != "windows":
            raise ValueError(f"{path}: unread line: {line.strip()}")
        if fields[3] == digest:
            for window in fields[7].split(","):
                checked.setdefault(int(window), []).append(int(fields[1]))
    return checked


def read_unreached(path, grid):
    causes = {}
    for line in open(path):
        found = re.match(r"\((\d+),(\d+)\) \| [^|]*\| ([^|]*)\| (.*)", line.strip())
        if found:
            row, column = int(found.group(1)), int(found.group(2))
            causes[row * grid + column] = f"wiring {found.group(3).strip()} um, {found.group(4).strip()}"
    return causes


def pick(table, wanted):
    left = set(wanted)
    chosen = []
    while left:
        seed, windows = max(table.items(), key=lambda item: (len(left & set(item[1])), -int(item[0])))
        if not left & set(windows):
            break
        chosen.append(int(seed))
        left -= set(windows)
    return chosen


def window_name(window, grid):
    return f"({window // grid},{window % grid})"


def seeds_text(seeds, most=4):
    seeds = sorted(seeds)
    return ",".join(map(str, seeds[:most])) + (f",+{len(seeds) - most}" if len(seeds) > most else "") if seeds else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--side", type=float, required=True)
    parser.add_argument("--grid", type=int, required=True)
    parser.add_argument("--notch", type=float, nargs=2, required=True)
    parser.add_argument("--change", required=True, help="windows that the change touches (scripts/eco_windows.py)")
    parser.add_argument("--compare", required=True, help="window states (scripts/layout_compare.py)")
    parser.add_argument("--table", required=True, help="the changed layout's screen: windows by seed")
    parser.add_argument("--unreached", required=True, help="the changed layout's unreached windows (scripts/drc_unreached.py)")
    parser.add_argument("--records", required=True, help="record of passed draws on the changed layout")
    parser.add_argument("--digest", required=True, help="sha256 of the changed layout's DEF")
    parser.add_argument("--base-records", required=True, help="record of passed draws on the released layout")
    parser.add_argument("--base-digest", required=True, help="sha256 of the released DEF")
    parser.add_argument("--out", required=True, help="file for the table of windows")
    args = parser.parse_args()
    grid = args.grid
    pitch = args.side / grid
    notch_x, notch_y = args.notch
    inside = {row * grid + column for row in range(grid) for column in range(grid)
              if column * pitch < notch_x or row * pitch < notch_y}

    # INPUTS
    change = {}
    for line in open(args.change):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            change[int(fields[0])] = fields[3] if len(fields) > 3 else "-"
    if not change:
        print(f"ECO DRC WINDOWS FAIL: {args.change} lists no window")
        return 1
    states = {}
    halo = None
    for line in open(args.compare):
        if line.startswith("#"):
            halo = halo or re.search(r"halo (\S+ um)", line)
            continue
        fields = line.split()
        states[int(fields[0])] = fields[3]
    if set(states) != set(range(grid * grid)) or {window for window in states if states[window] != "notch"} != inside:
        print(f"ECO DRC WINDOWS FAIL: {args.compare} does not hold the {grid} x {grid} grid with this notch")
        return 1
    for path in (args.table, args.unreached):
        if not os.path.exists(path):
            print(f"ECO DRC WINDOWS FAIL: {path} is missing; screen the changed layout first (make drc-screen)")
            return 1
    table = json.load(open(args.table))
    if not table:
        print(f"ECO DRC WINDOWS FAIL: {args.table} holds no screened seed")
        return 1
    reaching = {}
    for seed, windows in table.items():
        for window in windows:
            reaching.setdefault(window, []).append(int(seed))
    causes = read_unreached(args.unreached, grid)
    checked = read_records(args.records, args.digest) if os.path.exists(args.records) else {}
    base_checked = read_records(args.base_records, args.base_digest)
    if not base_checked:
        print(f"ECO DRC WINDOWS FAIL: {args.base_records} holds no draw of the released DEF {args.base_digest[:8]}...")
        return 1

    # EACH WINDOW
    status = 0
    unreached_change = []
    verdict = {}
    for window in sorted(inside):
        if window in checked:
            verdict[window] = "checked on the changed layout"
        elif window in change and window not in reaching:
            verdict[window] = "OPEN: touched by the change and reached by no screened seed"
        elif window in change:
            verdict[window] = "OPEN: touched by the change, no passed draw on the changed layout"
        elif states[window] == "unchanged" and window in base_checked:
            verdict[window] = "unchanged, keeps the released draws"
        elif window not in reaching and window in causes:
            verdict[window] = "unreached: " + causes[window]
        elif window not in reaching:
            verdict[window] = f"OPEN: reached by no screened seed and not listed in {args.unreached}"
        else:
            verdict[window] = "OPEN: " + ("no passed draw on the changed layout" if states[window] == "changed"
                                          else "no passed draw on either layout")
        if window in change and window not in reaching:
            unreached_change.append(window)
    need = sorted(window for window in inside if verdict[window].startswith("OPEN") and window in reaching)
    seeds = pick(table, need)

    with open(args.out, "w") as handle:
        handle.write(f"# windows of the L: change {args.change}, comparison {args.compare} (halo {halo.group(1) if halo else '?'}), "
                     f"screen {args.table} ({len(table)} seeds), draws {args.records} ({args.digest[:8]}...) "
                     f"and {args.base_records} ({args.base_digest[:8]}...)\n")
        handle.write("# window row column | change | comparison | screened seeds reaching it | "
                     "passed draws, changed layout | passed draws, released layout | verdict\n")
        for window in sorted(inside):
            handle.write(f"{window} {window // grid} {window % grid} | {change.get(window, '-')} | {states[window]} | "
                         f"{seeds_text(reaching.get(window, []))} | {seeds_text(checked.get(window, []))} | "
                         f"{seeds_text(base_checked.get(window, []))} | {verdict[window]}\n")
        handle.write(f"# seeds whose draws check the {len(need)} open windows that the screen reaches: "
                     f"{' '.join(map(str, seeds)) or '-'}\n")

    # SUMMARY
    reached_change = [window for window in change if window in reaching]
    print(f"ECO DRC WINDOWS: {len(change)} windows touched by the change, {len(reached_change)} reached by "
          f"a seed of the {len(table)} screened in {args.table}")
    unchanged = [window for window in inside if states[window] == "unchanged"]
    print(f"ECO DRC WINDOWS: {len(unchanged)} of the {len(inside)} windows unchanged within the halo "
          f"({halo.group(1) if halo else '?'}), {len([w for w in unchanged if w in base_checked])} of them checked by "
          f"passed draws of the released DEF, which they keep")
    counts = {}
    for text in verdict.values():
        key = text.split(":")[0].split(",")[0]
        counts[key] = counts.get(key, 0) + 1
    print("ECO DRC WINDOWS: " + ", ".join(f"{count} {key}" for key, count in sorted(counts.items())) + f"; table in {args.out}")
    if need:
        print(f"ECO DRC WINDOWS: seeds whose draws would check the {len(need)} open windows that the screen reaches: "
              + " ".join(map(str, seeds)))
    if unreached_change:
        print(f"ECO DRC WINDOWS FAIL: {len(unreached_change)} windows touched by the change are reached by no seed of the "
              f"{len(table)} screened, {', '.join(window_name(window, grid) for window in unreached_change)}; screen more seeds (DRC_SCREEN_SEEDS)")
        status = 1
    still_open = [window for window in sorted(inside) if verdict[window].startswith("OPEN")]
    if still_open:
        print(f"ECO DRC WINDOWS FAIL: {len(still_open)} windows open, {', '.join(window_name(window, grid) for window in still_open[:20])}"
              + (" ..." if len(still_open) > 20 else ""))
        status = 1
    if status == 0:
        print(f"ECO DRC WINDOWS PASS: every window of the L is checked on the changed layout, unchanged and "
              f"checked on the released one, or listed as unreached")
    return status


if __name__ == "__main__":
    sys.exit(main())
