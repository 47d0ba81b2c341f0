"""Records a full DRC draw of sign-off that passed, with the windows it checked.

A full draw of seed N on a layout checks the windows that the screen found
for seed N. The script reads the windows of the draw's clips, holds them to
the screen's table, reads the draw's log for the passed DRC check, and
appends one line to the layout's record of draws:

    seed N def DIGEST signoff VERSION windows W,W,...

so that a draw that passed on a DEF is not run again while the DEF keeps
its digest, on this machine or another.

    python3 scripts/drc_record.py --seed 7 --folder build/signoff/occ4_drc/seed7 \
        --table signoff/drc/occ4_screen.json --digest SHA --side 202.5 --grid 21 >> signoff/drc/occ4_draws.txt
"""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import window_of  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--folder", required=True, help="the draw's --out folder")
    parser.add_argument("--log", required=True, help="the draw's log")
    parser.add_argument("--table", required=True, help="the screen's table of windows by seed")
    parser.add_argument("--digest", required=True, help="sha256 of the DEF that the draw checked")
    parser.add_argument("--side", type=float, required=True)
    parser.add_argument("--grid", type=int, required=True)
    args = parser.parse_args()
    pitch = args.side / args.grid

    log = open(args.log).read()
    version = re.search(r"^signoff (\S+):", log, re.M)
    passed = re.search(r"^PASS\s+drc\s+(\d+) of (\d+) items passed", log, re.M)
    if not version or not passed or passed.group(1) != passed.group(2):
        print(f"DRC RECORD FAIL: seed {args.seed}: {args.log} shows no passed DRC check", file=sys.stderr)
        return 1
    clips = sorted(glob.glob(os.path.join(args.folder, "drc", "window*.gds")))
    if not clips:
        print(f"DRC RECORD FAIL: seed {args.seed}: no window clips in {args.folder}/drc", file=sys.stderr)
        return 1
    windows = sorted({window_of(clip, pitch, args.grid) for clip in clips} - {None})
    table = json.load(open(args.table))
    screened = table.get(str(args.seed))
    if screened is None:
        print(f"DRC RECORD FAIL: seed {args.seed} is not in the screen's table {args.table}", file=sys.stderr)
        return 1
    if windows != sorted(screened):
        print(f"DRC RECORD FAIL: seed {args.seed}: the full draw checked {len(windows)} windows, "
              f"{len(set(windows) ^ set(screened))} of them unlike the screen's", file=sys.stderr)
        return 1
    sys.stdout.write(f"seed {args.seed} def {args.digest} signoff {version.group(1)} "
                     f"windows {','.join(map(str, windows))}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
