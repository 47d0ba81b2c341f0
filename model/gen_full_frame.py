import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_cases import COUNTER_ORDER, FIELD_DIGITS, crossing_lines, helmet_matrix, hex_lines
from occ_model import (
    COUNTER_NAMES,
    DEPTH_MAX,
    FRAME_WIDTH,
    SEED,
    WINDOW_ROWS,
    FrameConfig,
    accumulate,
    compare,
    dilate,
)

SEED_TABLE = np.array(SEED, dtype=np.int64)
FAR_BITS = 43


# REPROJECTION AND SPLAT, ONE ARRAY OPERATION PER STEP
def newton_step(a, x):
    t = (a * x) >> 24
    return (x * ((1 << 24) - t)) >> 23


def reproject(config, depth):
    """Eye depth, coordinates and outcome of every pixel of a frame.

    Every product stays below 2^53, so int64 holds each step exactly.
    """
    rows = depth.shape[0]
    v, u = np.mgrid[0:rows, 0:FRAME_WIDTH].astype(np.int64)
    matrix = np.array(config.matrix, dtype=np.int64)
    projection = [depth * (matrix[4 * i] * u + matrix[4 * i + 1] * v + matrix[4 * i + 2])
                  + (matrix[4 * i + 3] << 16) for i in range(3)]
    z = projection[2] >> 16

    invalid = depth == 0
    range_drop = ~invalid & ((z <= 0) | (z > DEPTH_MAX))
    live = ~invalid & ~range_drop

    # A float64 exponent is the bit length of an integer below 2^53.
    denominator = np.where(live, projection[2], 1 << 16)
    shift = 32 - np.frexp(denominator.astype(np.float64))[1].astype(np.int64)
    normalized = denominator << shift
    a = normalized >> 8
    x2 = newton_step(a, newton_step(a, SEED_TABLE[(normalized >> 25) & 63]))

    # P << n against 2^43 is compared as P against 2^(43 - n), so nothing overflows.
    limit = np.int64(1) << (FAR_BITS - shift)
    far = np.zeros_like(live)
    for i in (0, 1):
        far |= live & ((projection[i] >= limit) | (projection[i] < -limit))
    on_frame = live & ~far
    coordinates = []
    for i in (0, 1):
        high = (np.where(on_frame, projection[i], 0) << shift) >> 16
        coordinates.append((high * x2) >> 35)
    return z, coordinates[0], coordinates[1], invalid, range_drop, far


def splat_frame(config, depth):
    """The model's splat_frame for a whole frame at once."""
    rows = config.frame_rows
    depth = np.asarray(depth, dtype=np.int64).reshape(rows, FRAME_WIDTH)
    z, x, y, invalid, range_drop, far = reproject(config, depth)
    size = np.where(z < config.thresh_near, 4, np.where(z < config.thresh_far, 3, 2))
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    counters["PIXELS_IN"] = rows * FRAME_WIDTH
    counters["INVALID_PIXELS"] = int(invalid.sum())
    counters["RANGE_DROPS"] = int(range_drop.sum())
    counters["CLIPPED"] = int((size * size)[far].sum())

    # footprint origin and band window of each pixel's source row
    walks = ~(invalid | range_drop | far)
    z, size, x, y = z[walks], size[walks], x[walks], y[walks]
    left = (x + 8 - 8 * size) >> 4
    top = (y + 8 - 8 * size) >> 4
    source_row = np.nonzero(walks)[0].astype(np.int64)
    base = config.band_base + ((source_row * config.band_slope) >> 16)

    infinity = DEPTH_MAX + 1
    buffer = np.full(rows * FRAME_WIDTH, infinity, dtype=np.int64)
    for step in range(4):
        row = top + step
        present = step < size
        clipped = present & ((row < 0) | (row >= rows))
        dropped = present & ~clipped & ((row < base) | (row > base + WINDOW_ROWS - 1))
        merged = present & ~clipped & ~dropped
        counters["CLIPPED"] += int(size[clipped].sum())
        counters["BAND_DROPS"] += int(dropped.sum())
        for lane in range(4):
            column = left + lane
            inside = (column >= 0) & (column < FRAME_WIDTH)
            lane_used = merged & (lane < size)
            counters["CLIPPED"] += int((lane_used & ~inside).sum())
            keep = lane_used & inside
            np.minimum.at(buffer, row[keep] * FRAME_WIDTH + column[keep], z[keep])

    eye_depth = np.where(buffer == infinity, 0, buffer).reshape(rows, FRAME_WIDTH)
    return eye_depth, counters


def frame_crossings(config, depth):
    """The model's frame_crossings at four banks for a whole frame at once."""
    rows = config.frame_rows
    depth = np.asarray(depth, dtype=np.int64).reshape(rows, FRAME_WIDTH)
    z, x, y, invalid, range_drop, far = reproject(config, depth)
    size = np.where(z < config.thresh_near, 4, np.where(z < config.thresh_far, 3, 2))
    walks = ~(invalid | range_drop | far)
    left = (np.where(walks, x, 0) + 8 - 8 * size) >> 4
    top = (np.where(walks, y, 0) + 8 - 8 * size) >> 4
    source_row = np.arange(rows, dtype=np.int64)[:, None]
    base = config.band_base + ((source_row * config.band_slope) >> 16)

    # clipped columns of the footprint's rows, which all share them
    first = np.maximum(left, 0)
    last = np.minimum(left + size - 1, FRAME_WIDTH - 1)
    spans = (first <= last) & (first // 16 != last // 16)
    merged = np.zeros(depth.shape, dtype=bool)
    for step in range(4):
        row = top + step
        merged |= (step < size) & (row >= 0) & (row < rows) & (row >= base) & (row <= base + WINDOW_ROWS - 1)
    return walks & merged & spans


# SCENE
def bench_scene(rows, first_row, frame, generator):
    """Depth of a bench and a workpiece seen from about 0.3 m.

    The bench runs from 0.3 m at the bottom row to about 1 m at the top.
    Frame 1 moves the workpiece, brings the torch tip into view and has
    more dropouts.
    """
    v, u = np.mgrid[first_row:first_row + rows, 0:FRAME_WIDTH].astype(np.int64)
    bench = 1200 + 3 * (1023 - v) + u // 16
    centre_u, centre_v = ((560, 600), (620, 570))[frame]
    piece = np.maximum(0, 700 - np.abs(u - centre_u) - 2 * np.abs(v - centre_v))
    depth = bench - np.minimum(piece, 450)
    if frame == 1:
        torch = (np.abs(u - 300) + np.abs(v - 640) // 3) < 60
        depth = np.where(torch, 640 + (v - 640) // 4 + np.abs(u - 300), depth)
    holes = generator.random(depth.shape) < (0.01, 0.02)[frame]
    return np.where(holes, 0, depth)


def overlay_near(dilated, generator, spread=1200, zeros=0.05):
    """Overlay near the dilated depth, so alpha reaches both clamps."""
    offset = generator.integers(-spread, spread + 1, dilated.shape)
    overlay = np.clip(dilated + offset, 1, 0xFFFF)
    overlay = np.where(dilated == 0, generator.integers(1, 0x10000, dilated.shape), overlay)
    return np.where(generator.random(dilated.shape) < zeros, 0, overlay)


def frame_configs():
    """The reset values but the helmet matrix (32 mm lateral offset, small
    roll and yaw) and the second frame's gain."""
    matrix = helmet_matrix(600, 512, 512, 0.1, 0.0, -0.6, lateral=128, forward=0)
    return (FrameConfig(matrix=matrix), FrameConfig(matrix=matrix, gain=24))


# FILES
def render(frames):
    totals = dict.fromkeys(COUNTER_ORDER, 0)
    frame_lines = [f"{len(frames):06x}\n"]
    depth_text, overlay_text, alpha_text, crossing_text = [], [], [], []
    for config, depth, overlay, alpha, counters in frames:
        for name, count in counters.items():
            totals[name] += count
        totals["FRAMES_IN"] += 1
        totals["FRAMES_OUT"] += 1
        for value, digits in zip(config.fields(), FIELD_DIGITS):
            frame_lines.append(f"{value:0{digits}x}\n")
        depth_text.append(hex_lines(depth.ravel().tolist(), 4))
        overlay_text.append(hex_lines(overlay.ravel().tolist(), 4))
        alpha_text.append(hex_lines(alpha.ravel().tolist(), 2))
        crossing_text.append(crossing_lines(frame_crossings(config, depth)))
    return totals, {
        "crossings.hex": "".join(crossing_text),
        "frames.hex": "".join(frame_lines),
        "depth.hex": "".join(depth_text),
        "overlay.hex": "".join(overlay_text),
        "alpha.hex": "".join(alpha_text),
        "counters.hex": hex_lines([accumulate(name, 0, totals[name]) for name in COUNTER_ORDER], 8),
    }


def main():
    parser = argparse.ArgumentParser(description="Write two full-size frames and their expected alpha.")
    parser.add_argument("folder", help="output folder, outside the repository's tests")
    arguments = parser.parse_args()

    start = time.perf_counter()
    generator = np.random.default_rng(240)
    frames = []
    for index, config in enumerate(frame_configs()):
        depth = bench_scene(config.frame_rows, 0, index, generator)
        eye_depth, counters = splat_frame(config, depth)
        dilated = dilate(eye_depth)
        overlay = overlay_near(dilated, generator)
        alpha = compare(dilated, overlay, config.gain)
        frames.append((config, depth, overlay, alpha, counters))
    totals, files = render(frames)

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    # alpha.hex goes last, since make takes it as the mark of a whole case
    for name in sorted(files, key=lambda name: name == "alpha.hex"):
        (folder / name).write_text(files[name])
    print(" ".join(f"{name}={totals[name]}" for name in COUNTER_ORDER))
    print(f"generated in {time.perf_counter() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
