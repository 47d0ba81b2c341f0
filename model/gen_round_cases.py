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
    compare,
    dilate,
    footprint_rows,
    footprint_size,
    frame_crossings,
    merge_depth,
    reproject_pixel,
    splat_frame,
)

ONE = 1 << 16

# PLACING FOOTPRINTS
# With m02 = 127, m03 = -2^22 and the rest of the identity, a pixel at
# column u and depth d lands at x = u + 127 - 2^22 / d and z = d, so the
# depth alone sets the footprint's first column, anywhere from the left edge
# to u + 61. THRESH_NEAR at 0xFFFF keeps every footprint 4x4, and m12 moves
# the footprint's rows against the band window.
SHIFT = -(1 << 22)


def placing_config(rows, row_offset=0, band_base=-7, thresh_near=0xFFFF, thresh_far=0xFFFF, gain=20):
    matrix = (ONE, 0, 127 * ONE, SHIFT,
              0, ONE, row_offset * ONE, 0,
              0, 0, ONE, 0)
    return FrameConfig(matrix=matrix, thresh_near=thresh_near, thresh_far=thresh_far,
                       band_base=band_base, band_slope=SLOPE_ONE, frame_rows=rows, gain=gain)


def size_depths(config, size):
    """The depths that give footprints of the given size (z equals the depth)."""
    low = {4: 1, 3: config.thresh_near, 2: config.thresh_far}[size]
    high = {4: config.thresh_near, 3: config.thresh_far, 2: 0xFFFF}[size] - 1
    return max(low, 1), min(high, 0xFFFE)


def depth_for(config, u, left, late=False, size=4):
    """A depth that puts the footprint of column u at first column left.

    late picks the largest such depth instead of the smallest, so that two
    frames can share the footprints but not the depths.
    """
    def left_at(depth):
        eye = reproject_pixel(config.matrix, u, 0, depth)
        return (eye.x + 8 - 8 * size) >> 4

    lowest, highest = size_depths(config, size)

    def first_reaching(target):
        low, high = lowest, highest + 1
        while low < high:
            middle = (low + high) // 2
            if left_at(middle) >= target:
                high = middle
            else:
                low = middle + 1
        return low

    depth = first_reaching(left + 1) - 1 if late else first_reaching(left)
    if not lowest <= depth <= highest or left_at(depth) != left:
        raise ValueError(f"no depth puts column {u} at first column {left} with size {size}")
    return depth


def placed_frame(config, lefts, late=False):
    row = [depth_for(config, u, left, late) for u, left in enumerate(lefts)]
    return np.tile(np.array(row, dtype=np.int64), (config.frame_rows, 1))


def sparse_frame(config, pixels):
    """A frame of invalid pixels but for (u, v, left) or (u, v, left, size)."""
    depth = np.zeros((config.frame_rows, FRAME_WIDTH), dtype=np.int64)
    for u, v, left, *size in pixels:
        depth[v, u] = depth_for(config, u, left, size=size[0] if size else 4)
    return depth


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


# Footprints of sizes 2 and 3 at the edges, alone among invalid pixels. With
# THRESH_NEAR 7,000 and THRESH_FAR 20,000 far pixels near the left edge take
# size 2, nearer ones further right size 3, and far ones at the right edge
# size 2 again. No size-3 footprint can reach the right edge here.
EDGE_SIZES = ([(8 * step, left, 2) for step, left in enumerate((-1, 15, -1, 15, -1, 15, -1, 15))]
              + [(200 + 8 * step, left, 3) for step, left in enumerate((-2, -1, 14, 15, -2, -1, 14, 15))]
              + [(980 + 8 * step, left, 2) for step, left in enumerate((1022, 1023, 1007, 1022, 1023, 1007))])


def case_rounds_edges():
    """The edge columns with the footprints inside the window, at its
    bottom and top edges, and wholly below it, and then the edge sizes."""
    generator = random.Random(34)
    frames = []
    for row_offset in (0, 7, -6, 10):
        config = placing_config(16, row_offset)
        depth = placed_frame(config, at_edges())
        frames.append((config, depth, overlay_for(config, depth, generator)))
    config = placing_config(16, thresh_near=7000, thresh_far=20000)
    depth = sparse_frame(config, [(u, v, left, size) for v in range(16) for u, left, size in EDGE_SIZES])
    frames.append((config, depth, overlay_for(config, depth, generator)))
    return frames


# FAULTS THAT ALPHA MUST SHOW
# Each case below is built against one fault of the bank pipeline. The
# generator splats the case again with the fault's outcome and refuses a
# case whose alpha would not change.
def eye_pixel(config, u, v, depth):
    eye = reproject_pixel(config.matrix, u, v, int(depth[v, u]))
    size, walk = footprint_rows(config, v, eye)
    return eye, [item for item in walk if item.outcome == "merge"]


def splat_into(buffer, config, depth, pixels):
    """Merge the footprints of the given source pixels into buffer."""
    for u, v in pixels:
        eye, rows = eye_pixel(config, u, v, depth)
        for item in rows:
            for column in item.columns:
                buffer[item.row, column] = merge_depth(int(buffer[item.row, column]), eye.z)


def require_visible(frame, faulty_eye, fault):
    config, depth, overlay = frame
    eye, _ = splat_frame(config, depth)
    alpha = compare(dilate(eye), overlay, config.gain)
    if np.array_equal(alpha, compare(dilate(faulty_eye), overlay, config.gain)):
        raise ValueError(f"alpha does not show {fault}")


def sparse_case(seed, layouts):
    """Frames of (config, pixels) with the overlay drawn for each."""
    generator = random.Random(seed)
    frames = []
    for config, pixels in layouts:
        depth = sparse_frame(config, pixels)
        frames.append((config, depth, overlay_for(config, depth, generator)))
    return frames


# Two neighbouring pixels in one word of the same rows, the first on lanes
# 4 to 7 and the second, nearer, on lanes 2 to 5. Without the bypass the
# second write-back returns lanes 6 and 7 to their old zeros.
BYPASS_PAIRS = ((200, 5, 228), (600, 10, 628), (900, 15, 916))


def case_rounds_bypass():
    pixels = []
    for u, v, left in BYPASS_PAIRS:
        pixels += [(u, v, left), (u + 1, v, left - 2)]
    frames = sparse_case(35, [(placing_config(20), pixels)])
    config, depth, _ = frames[0]
    eye, _ = splat_frame(config, depth)
    for u, v, left in BYPASS_PAIRS:
        faulty = eye.copy()
        for item in eye_pixel(config, u, v, depth)[1]:
            faulty[item.row, left + 2:left + 4] = 0
        require_visible(frames[0], faulty, f"a lost bypass at column {u}")
    return frames


# One crossing footprint alone in each frame.
SINGLE_PIXELS = ((500, 8, 16 * 30 + 13), (300, 9, 16 * 20 + 15))


def case_rounds_single():
    frames = sparse_case(36, [(placing_config(16), [pixel]) for pixel in SINGLE_PIXELS])
    for frame, (u, v, left) in zip(frames, SINGLE_PIXELS):
        config, depth, _ = frame
        eye, _ = splat_frame(config, depth)
        boundary = 16 * (left // 16 + 1)
        for lost in ((left, boundary), (boundary, left + 4)):
            faulty = eye.copy()
            for item in eye_pixel(config, u, v, depth)[1]:
                faulty[item.row, lost[0]:lost[1]] = 0
            require_visible(frame, faulty, f"a lost word of the footprint at column {u}")
    return frames


def alternating_groups(u):
    """First column and size of pixel u in the groups case.

    Even columns take a far footprint of size 2, which crosses wherever a
    first column of 15 modulo 16 can be reached. Odd columns take a near
    footprint of size 4 in one word.
    """
    if u % 2 == 0:
        crossing = [left for left in range(u - 12, u + 60) if left % 16 == 15 and 0 <= left <= 1007]
        return (max(crossing) if crossing else u), 2
    return 16 * ((u - 90) // 16) + 4, 4


def case_rounds_groups():
    """A size-2 footprint of source row v covers eye rows v - 1 and v, in
    groups 2 and 3 where v is 3 modulo 4, and every next pixel's size-4
    footprint covers all four groups. Far footprints cross, so the near one
    follows a six-cycle round at once."""
    generator = random.Random(37)
    config = placing_config(20, thresh_near=20000, thresh_far=30000)
    row = [0] * FRAME_WIDTH
    for u in range(96, FRAME_WIDTH):
        left, size = alternating_groups(u)
        row[u] = depth_for(config, u, left, size=size)
    depth = np.tile(np.array(row, dtype=np.int64), (config.frame_rows, 1))
    return [(config, depth, overlay_for(config, depth, generator))]


# A bank's last request writes lanes of (q, w). The bank then idles while
# row q is retired and cleared, and its next request hits (q, w) again with
# other lanes: 16 rows later in a frame of 36 rows, and at the next frame,
# whose rows start 36 rows on, four rows higher.
STALE_FIRST = ((300, 4, 321), (300, 20, 329), (300, 30, 321))
STALE_SECOND = ((300, 10, 329),)


def case_rounds_stale():
    frames = sparse_case(38, [(placing_config(36), STALE_FIRST), (placing_config(16), STALE_SECOND)])
    config, depth, _ = frames[0]
    faulty = splat_frame(config, depth)[0]
    for item in eye_pixel(config, 300, 20, depth)[1]:
        faulty[item.row, 321:325] = int(depth[4, 300])
    require_visible(frames[0], faulty, "stale lanes within a frame")
    config, depth, _ = frames[1]
    faulty = splat_frame(config, depth)[0]
    for item in eye_pixel(config, 300, 10, depth)[1]:
        faulty[item.row, 321:325] = int(frames[0][1][30, 300])
    require_visible(frames[1], faulty, "stale lanes across the frame boundary")
    return frames


# One source row splats words 0 and 63 and the crossing pair 31 and 32 of
# eye rows 6 to 9. The next frame, 16 rows on, leaves those rows empty.
REUSE_PIXELS = ((40, 8, 2), (480, 8, 510), (1000, 8, 1010))


def case_rounds_reuse():
    frames = sparse_case(39, [(placing_config(16), REUSE_PIXELS), (placing_config(16), [(300, 14, 300)])])
    before = splat_frame(frames[0][0], frames[0][1])[0]
    faulty = splat_frame(frames[1][0], frames[1][1])[0]
    faulty[6:10] = before[6:10]
    require_visible(frames[1], faulty, "rows left uncleared by the retire")
    return frames


def case_rounds_boundary():
    """Frame 0 ends with a row of crossing footprints, so the FIFO holds
    pixels at its last transfer. Frame 1 changes the thresholds (size 3),
    BAND_BASE and the row term of the matrix, and starts with four such
    rows of its own."""
    generator = random.Random(40)
    first = placing_config(20)
    depth = np.zeros((20, FRAME_WIDTH), dtype=np.int64)
    depth[19] = placed_frame(placing_config(16), every_crossing())[0]
    second = placing_config(16, row_offset=1, band_base=-6, thresh_near=1000, gain=30)
    following = np.zeros((16, FRAME_WIDTH), dtype=np.int64)
    following[:4] = [depth_for(second, u, left, size=3) for u, left in enumerate(every_crossing(True))]
    frames = [(first, depth, overlay_for(first, depth, generator)),
              (second, following, overlay_for(second, following, generator))]
    last = [(u, 19) for u in range(FRAME_WIDTH - 6, FRAME_WIDTH)]
    kept = depth.copy()
    kept[19, FRAME_WIDTH - 6:] = 0
    faulty = splat_frame(first, kept)[0]
    moved = FrameConfig(matrix=second.matrix, thresh_near=second.thresh_near, thresh_far=second.thresh_far,
                        band_base=second.band_base, band_slope=second.band_slope, frame_rows=20,
                        gain=second.gain)
    splat_into(faulty, moved, depth, last)
    require_visible(frames[0], faulty, "frame 0's last pixels under frame 1's configuration")
    return frames


# Rows without a crossing footprint but for one pixel in 65, whose source
# column takes each value modulo 16 once a row.
def recovering():
    lefts = no_crossing()
    for step in range(16):
        lefts[65 * step] = 64 * step + 13 + step % 3
    return lefts


def case_rounds_recover():
    generator = random.Random(41)
    config = placing_config(20)
    depth = placed_frame(config, recovering())
    return [(config, depth, overlay_for(config, depth, generator))]


CASES = {
    "rounds_cross": case_rounds_cross,
    "rounds_aligned": case_rounds_aligned,
    "rounds_orders": case_rounds_orders,
    "rounds_edges": case_rounds_edges,
    "rounds_bypass": case_rounds_bypass,
    "rounds_single": case_rounds_single,
    "rounds_groups": case_rounds_groups,
    "rounds_stale": case_rounds_stale,
    "rounds_boundary": case_rounds_boundary,
    "rounds_reuse": case_rounds_reuse,
    "rounds_recover": case_rounds_recover,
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
