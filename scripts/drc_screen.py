"""Seeds of sign-off's DRC draw that together cover the windows of the L.

Each draw is stopped as soon as its window clips are written, before the
deck runs, so that a seed costs seconds. The windows of every seed are kept
in a table, and a greedy cover picks the seeds whose full draws are then run.

    python3 scripts/drc_screen.py --config signoff/occ4.toml --out build/signoff/screen4 \
        --side 202.5 --grid 21 --notch 121.5 131.49 --seeds 1 200 --pick drc_seeds.txt
"""

import argparse
import glob
import json
import os
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import window_of  # noqa: E402


def clips_done(folder, settle):
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if glob.glob(os.path.join(folder, "drc", "window*.lyrdb")):
        return True
    if not clips:
        return False
    newest = max(os.path.getmtime(clip) for clip in clips)
    return time.time() - newest > settle


def screen(args, seed):
    folder = os.path.join(args.out, f"seed{seed}")
    log = open(folder + ".log", "w")
    process = subprocess.Popen(
        ["signoff", "run", args.config, "--only", "drc", "--seed", str(seed), "-j", "1", "--out", folder],
        stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    return process, folder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--side", type=float, required=True)
    parser.add_argument("--grid", type=int, required=True)
    parser.add_argument("--notch", type=float, nargs=2, required=True)
    parser.add_argument("--seeds", type=int, nargs=2, required=True, help="first and last seed")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--settle", type=float, default=8.0, help="seconds with no new clip")
    parser.add_argument("--limit", type=float, default=300.0, help="seconds a draw may take to write its clips")
    parser.add_argument("--pick", required=True, help="file for the chosen seeds")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    signal.signal(signal.SIGTERM, lambda *_: sys.exit(1))
    pitch = args.side / args.grid
    notch_x, notch_y = args.notch
    inside = {row * args.grid + column for row in range(args.grid) for column in range(args.grid)
              if column * pitch < notch_x or row * pitch < notch_y}

    # DRAWS, STOPPED AT THEIR CLIPS
    table_path = os.path.join(args.out, "windows.json")
    table = json.load(open(table_path)) if os.path.exists(table_path) else {}
    waiting = [seed for seed in range(args.seeds[0], args.seeds[1] + 1) if str(seed) not in table]
    running = {}
    status = 0
    try:
        status = run_draws(args, table, table_path, waiting, running, pitch, inside)
    finally:
        for process, _, _ in running.values():
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
    return cover(args, table, inside, status)


def run_draws(args, table, table_path, waiting, running, pitch, inside):
    status = 0
    while waiting or running:
        while waiting and len(running) < args.jobs:
            seed = waiting.pop(0)
            running[seed] = screen(args, seed) + (time.time(),)
        time.sleep(2)
        for seed, (process, folder, start) in list(running.items()):
            finished = process.poll() is not None
            if not finished and not clips_done(folder, args.settle):
                if time.time() - start > args.limit:
                    os.killpg(process.pid, signal.SIGTERM)
                    process.wait()
                    print(f"DRC SCREEN FAIL: seed {seed} wrote no clips in {args.limit:.0f} s")
                    status = 1
                    del running[seed]
                continue
            if not finished:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
            del running[seed]
            clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
            named = {window_of(clip, pitch, args.grid) for clip in clips} - {None}
            if not clips or named - inside:
                print(f"DRC SCREEN FAIL: seed {seed} gave {len(clips)} clips, {len(named - inside)} in the notch")
                status = 1
                shutil.rmtree(folder, ignore_errors=True)
                continue
            table[str(seed)] = sorted(named)
            json.dump(table, open(table_path, "w"))

            # Each stopped draw holds a copy of the layout and its clips,
            # about 640 MB, so only its windows are kept.
            shutil.rmtree(folder, ignore_errors=True)
            print(f"seed {seed}: {len(clips)} clips, {len(named)} windows", flush=True)
    return status


def cover(args, table, inside, status):
    left = set(inside)
    chosen = []
    while left:
        seed, windows = max(table.items(), key=lambda item: (len(left & set(item[1])), -int(item[0])))
        gain = left & set(windows)
        if not gain:
            break
        chosen.append(int(seed))
        left -= gain
    with open(args.pick, "w") as pick:
        pick.write(" ".join(str(seed) for seed in chosen) + "\n")
    print(f"DRC SCREEN: {len(table)} seeds screened, {len(chosen)} chosen ({' '.join(map(str, chosen))}), "
          f"{len(inside) - len(left)} of the {len(inside)} windows in the L covered")
    if left:
        listed = ", ".join(f"({window // args.grid},{window % args.grid})" for window in sorted(left)[:30])
        print(f"DRC SCREEN FAIL: {len(left)} windows in no screened draw, (row,column) {listed}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
