"""Seeds of sign-off's DRC draw that together cover the windows of the L.

Each draw is stopped as soon as its window clips are written, before the
deck runs, so that a seed costs seconds. The windows of every seed are kept
in a table, and a greedy cover picks the seeds whose full draws are then run.

    python3 scripts/drc_screen.py --config signoff/occ4.toml --out build/signoff/screen4 \
        --side 202.5 --grid 21 --notch 121.5 131.49 --seeds 1 200 --pick drc_seeds.txt
"""

import argparse
import concurrent.futures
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


def clips_done(folder, settle, expected):
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if len(clips) < expected:
        return False
    newest = max(os.path.getmtime(clip) for clip in clips)
    return time.time() - newest > settle


def session_members(process):
    """The processes of a draw's session: the draw starts each deck run in
    a process group of its own, but in its session."""
    members = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit() or int(entry) == process.pid:
            continue
        try:
            if os.getsid(int(entry)) == process.pid:
                members.append((int(entry), open(f"/proc/{entry}/cmdline", "rb").read().split(b"\0")))
        except (OSError, ProcessLookupError):
            continue
    return members


def hold_decks(process):
    """Stops the deck runs that a draw starts while it is still writing
    clips: the screen needs only the clips, and the decks would take a core
    each. The draw is ended as a whole once its clips are written."""
    for pid, command in session_members(process):
        if any(part.endswith(b"deck.drc") for part in command):
            try:
                os.kill(pid, signal.SIGSTOP)
            except ProcessLookupError:
                pass


def end_draw(process):
    members = session_members(process)
    for pid in [process.pid] + [pid for pid, _ in members]:
        for sent in (signal.SIGTERM, signal.SIGCONT):
            try:
                os.kill(pid, sent)
            except ProcessLookupError:
                pass
    process.wait()
    for pid, _ in members:
        try:
            os.kill(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass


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
    parser.add_argument("--windows", type=int, default=89, help="windows a draw takes")
    parser.add_argument("--readers", type=int, default=4, help="processes that read the clips' windows")
    parser.add_argument("--settle", type=float, default=8.0, help="seconds with no new clip")
    parser.add_argument("--limit", type=float, default=300.0, help="seconds a draw may take to write its clips")
    parser.add_argument("--pick", required=True, help="file for the chosen seeds")
    parser.add_argument("--table", help="table of each screened seed's windows (default OUT/windows.json)")
    parser.add_argument("--reached", help="file for the windows that some screened seed reaches")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    signal.signal(signal.SIGTERM, lambda *_: sys.exit(1))
    pitch = args.side / args.grid
    notch_x, notch_y = args.notch
    inside = {row * args.grid + column for row in range(args.grid) for column in range(args.grid)
              if column * pitch < notch_x or row * pitch < notch_y}

    # DRAWS, STOPPED AT THEIR CLIPS
    table_path = args.table or os.path.join(args.out, "windows.json")
    table = json.load(open(table_path)) if os.path.exists(table_path) else {}
    waiting = [seed for seed in range(args.seeds[0], args.seeds[1] + 1) if str(seed) not in table]
    running = {}
    status = 0
    try:
        status = run_draws(args, table, table_path, waiting, running, pitch, inside)
    finally:
        for process, _, _ in running.values():
            end_draw(process)
    return cover(args, table, inside, status)


def folder_windows(clips, pitch, grid):
    return [window_of(clip, pitch, grid) for clip in clips]


def run_draws(args, table, table_path, waiting, running, pitch, inside):
    """Draws run side by side; the windows of a stopped draw's clips are read
    in a pool of their own, since reading 89 clips takes a core some 15 s."""
    status = 0
    reading = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.readers) as pool:
        while waiting or running or reading:
            while waiting and len(running) + len(reading) < args.jobs:
                seed = waiting.pop(0)
                running[seed] = screen(args, seed) + (time.time(),)
            time.sleep(2)
            for seed, (process, folder, start) in list(running.items()):
                finished = process.poll() is not None
                if not finished:
                    hold_decks(process)
                if not finished and not clips_done(folder, args.settle, args.windows):
                    if time.time() - start > args.limit:
                        end_draw(process)
                        print(f"DRC SCREEN FAIL: seed {seed} wrote no clips in {args.limit:.0f} s")
                        status = 1
                        del running[seed]
                    continue
                if not finished:
                    end_draw(process)
                del running[seed]
                clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
                reading[seed] = (pool.submit(folder_windows, clips, pitch, args.grid), folder, len(clips))
            for seed, (future, folder, count) in list(reading.items()):
                if not future.done():
                    continue
                del reading[seed]
                named = set(future.result()) - {None}
                # Each stopped draw holds a copy of the layout and its clips,
                # about 640 MB, so only its windows are kept.
                shutil.rmtree(folder, ignore_errors=True)
                if count != args.windows or named - inside:
                    print(f"DRC SCREEN FAIL: seed {seed} gave {count} clips, {len(named - inside)} in the notch")
                    status = 1
                    continue
                table[str(seed)] = sorted(named)
                json.dump(table, open(table_path, "w"), sort_keys=True)
                print(f"seed {seed}: {count} clips, {len(named)} windows", flush=True)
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
    screened = sorted(int(seed) for seed in table)
    header = (f"# generated by scripts/drc_screen.py from {args.config}: {len(table)} seeds screened "
              f"({screened[0] if screened else '-'} to {screened[-1] if screened else '-'})\n")
    with open(args.pick, "w") as pick:
        pick.write(header + " ".join(str(seed) for seed in chosen) + "\n")
    if args.reached:
        with open(args.reached, "w") as reached:
            reached.write(header + "".join(f"{window}\n" for window in sorted(set(inside) - left)))
    print(f"DRC SCREEN: {len(table)} seeds screened, {len(chosen)} chosen ({' '.join(map(str, chosen))}), "
          f"{len(inside) - len(left)} of the {len(inside)} windows in the L covered")
    if left:
        listed = ", ".join(f"({window // args.grid},{window % args.grid})" for window in sorted(left)[:30])
        print(f"DRC SCREEN FAIL: {len(left)} windows in no screened draw, (row,column) {listed}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
