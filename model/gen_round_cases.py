import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_cases import CASES_DIR, crossing_lines, overlay_for, render_case
from occ_model import (
    FRAME_WIDTH,
    SLOPE_ONE,
    FrameConfig,
    footprint_rows,
    frame_crossings,
    reproject_pixel,
)

ONE = 1 << 16

# PLACING FOOTPRINTS
# With m02 = 127, m03 = -2^22 and the rest of the identity, a pixel at
# column u and depth d lands at x = u + 127 - 2^22 / d and z = d, so the
# depth alone sets the footprint's first column, anywhere from the left edge
# to u + 61. THRESH_NEAR at 0xFFFF keeps every footprint 4x4, and m12 moves
# the footprint's rows against the band window.
SHIFT = -(1 << 22)


def placing_config(rows, row_offset=0, band_base=-7):
    matrix = (ONE, 0, 127 * ONE, SHIFT,
              0, ONE, row_offset * ONE, 0,
              0, 0, ONE, 0)
    return FrameConfig(matrix=matrix, thresh_near=0xFFFF, thresh_far=0xFFFF,
                       band_base=band_base, band_slope=SLOPE_ONE, frame_rows=rows, gain=20)


def depth_for(config, u, left, late=False):
    """A depth that puts the 4x4 footprint of column u at first column left.

    late picks the largest such depth instead of the smallest, so that two
    frames can share the footprints but not the depths.
    """
    def left_at(depth):
        eye = reproject_pixel(config.matrix, u, 0, depth)
        return (eye.x + 8 - 32) >> 4

    def first_reaching(target):
        low, high = 1, 0xFFFE
        while low < high:
            middle = (low + high) // 2
            if left_at(middle) >= target:
                high = middle
            else:
                low = middle + 1
        return low

    depth = first_reaching(left + 1) - 1 if late else first_reaching(left)
    if not 1 <= depth <= 0xFFFE or left_at(depth) != left:
        raise ValueError(f"no depth puts column {u} at first column {left}")
    return depth


def placed_frame(config, lefts, late=False):
    row = [depth_for(config, u, left, late) for u, left in enumerate(lefts)]
    return np.tile(np.array(row, dtype=np.int64), (config.frame_rows, 1))


# FIRST COLUMNS
def every_crossing(flip=False):
    """Every footprint spans two 16-pixel words, the right edge included."""
    lefts = []
    for u in range(FRAME_WIDTH):
        step = (2 - u % 3) if flip else u % 3
        lefts.append(16 * (u // 16) + 13 + step if u < 1008 else 1005 + step)
    return lefts


def no_crossing():
    return [16 * (u // 16) + u % 13 for u in range(FRAME_WIDTH)]


# Rounds of four and six cycles in every order. The first word of each
# footprint is the last word of the one before it in most steps, so the
# read meets the pending write and takes the bypass.
ORDER_STEPS = (2, 5, 13, 29, 34, 45, 46, 50, 20, 40, 61, 72, 61, 66, 62, 45)


def in_every_order():
    lefts = []
    for u in range(FRAME_WIDTH):
        base = 16 * (u // 16) - (64 if u >= 944 else 0)
        lefts.append(base + ORDER_STEPS[u % 16])
    return lefts


def at_edges():
    """Footprints cut at the left and right edges, crossing near them and off the frame."""
    lefts = []
    for u in range(FRAME_WIDTH):
        if u < 512:
            lefts.append((-3, 13, -2, 14, -1, 15, 0, 12)[u % 8])
        elif u < 960:
            lefts.append(16 * (u // 16) + (3, 13, 14, 15)[u % 4])
        else:
            lefts.append((1005, 1021, 1006, 1022, 1007, 1023, 1024, 1010)[u % 8])
    return lefts


def transitions(lefts):
    """Counts of (previous round, round, bypass) over neighbouring footprints."""
    counts = {}
    previous = None
    for left in lefts:
        first = max(left, 0)
        last = min(left + 3, FRAME_WIDTH - 1)
        if first > last:
            previous = None
            continue
        words = (first // 16, last // 16)
        if previous is not None:
            key = (6 if previous[0] != previous[1] else 4, 6 if words[0] != words[1] else 4,
                   words[0] == previous[1])
            counts[key] = counts.get(key, 0) + 1
        previous = words
    return counts


# CASES
def case_rounds_cross():
    """Two frames of 24 rows, every footprint crossing a word boundary."""
    generator = random.Random(31)
    frames = []
    for flip in (False, True):
        config = placing_config(24)
        depth = placed_frame(config, every_crossing(flip), late=flip)
        frames.append((config, depth, overlay_for(config, depth, generator)))
    return frames


def case_rounds_aligned():
    generator = random.Random(32)
    config = placing_config(20)
    depth = placed_frame(config, no_crossing())
    return [(config, depth, overlay_for(config, depth, generator))]


def case_rounds_orders():
    generator = random.Random(33)
    config = placing_config(20)
    lefts = in_every_order()
    counts = transitions(lefts)
    for key in ((4, 4, True), (4, 6, True), (6, 4, True), (6, 6, True)):
        if counts.get(key, 0) == 0:
            raise ValueError(f"the order case has no step {key}")
    depth = placed_frame(config, lefts)
    return [(config, depth, overlay_for(config, depth, generator))]


def case_rounds_edges():
    """The edge columns with the footprints inside the window, at its
    bottom and top edges, and wholly below it."""
    generator = random.Random(34)
    frames = []
    for row_offset in (0, 7, -6, 10):
        config = placing_config(16, row_offset)
        depth = placed_frame(config, at_edges())
        frames.append((config, depth, overlay_for(config, depth, generator)))
    return frames


CASES = {
    "rounds_cross": case_rounds_cross,
    "rounds_aligned": case_rounds_aligned,
    "rounds_orders": case_rounds_orders,
    "rounds_edges": case_rounds_edges,
}


# PLANTED EXPECTATIONS
def unclipped_crossings(config, depth):
    """The rounds of a splat that judged a footprint on its unclipped columns
    and walked rows outside the window too (review finding D10's fault)."""
    rows = config.frame_rows
    crossings = np.zeros((rows, FRAME_WIDTH), dtype=bool)
    for v in range(rows):
        for u in range(FRAME_WIDTH):
            eye = reproject_pixel(config.matrix, u, v, int(depth[v, u]))
            if not eye.splats or eye.far:
                continue
            size, walk = footprint_rows(config, v, eye)
            left = (eye.x + 8 - 8 * size) >> 4
            inside = any(item.outcome != "clipped" for item in walk)
            crossings[v, u] = inside and left // 16 != (left + size - 1) // 16
    return crossings


def planted_crossings(name):
    """crossings.hex of a case as a faulty splat would take it: one round a
    row from row 2 on told wrongly, or the edges judged on unclipped columns."""
    frames = CASES[name]()
    text = []
    for config, depth, _ in frames:
        if name == "rounds_edges":
            crossings = unclipped_crossings(config, depth)
        else:
            crossings = frame_crossings(config, depth)
            for row in crossings[2:]:
                row[500] = not row[500]
        text.append(crossing_lines(crossings))
    return "".join(text)


def main():
    parser = argparse.ArgumentParser(description="Write the cases of the round-length bench.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    parser.add_argument("--plant", metavar="FOLDER",
                        help="write each named case into FOLDER with planted crossings.hex")
    arguments = parser.parse_args()

    failed = 0
    for name in arguments.cases or list(CASES):
        if arguments.plant:
            folder = Path(arguments.plant) / name
            folder.mkdir(parents=True, exist_ok=True)
            for path in (CASES_DIR / name).glob("*.hex"):
                (folder / path.name).write_text(path.read_text())
            (folder / "crossings.hex").write_text(planted_crossings(name))
            print(name, "planted in", folder)
            continue
        frames = CASES[name]()
        files = render_case(frames)
        folder = CASES_DIR / name
        if arguments.check:
            for file_name, text in files.items():
                path = folder / file_name
                if not path.exists() or path.read_text() != text:
                    print(f"{name}/{file_name}: differs from the model")
                    failed += 1
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for file_name, text in files.items():
                (folder / file_name).write_text(text)
        shares = [frame_crossings(config, depth).mean() for config, depth, _ in frames]
        print(name, "six-cycle share by frame:", " ".join(f"{share:.4f}" for share in shares))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
