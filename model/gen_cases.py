import argparse
import itertools
import math
import random
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from occ_model import (
    FRAME_WIDTH,
    SLOPE_ONE,
    FrameConfig,
    accumulate,
    compare,
    dilate,
    footprint_rows,
    frame_crossings,
    reproject_pixel,
    splat_frame,
)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
ONE = 1 << 16

# Frame fields in file order, with their hex digits.
FIELD_DIGITS = (6,) * 12 + (4, 4, 3, 5, 3, 2)


# SCENES
def grid(rows):
    v, u = np.mgrid[0:rows, 0:FRAME_WIDTH]
    return u.astype(np.int64), v.astype(np.int64)


def triangle(t, period):
    """Integer triangle wave from 0 to period // 2."""
    return np.abs(np.mod(t, period) - period // 2)


def with_holes(depth, generator, fraction):
    holes = np.array([generator.random() < fraction for _ in range(depth.size)])
    return np.where(holes.reshape(depth.shape), 0, depth)


def overlay_for(config, depth, generator, spread=3000, zeros=0.05):
    """Overlay near the dilated eye depth, so alpha covers both clamps."""
    eye_depth, _ = splat_frame(config, depth)
    reference = dilate(eye_depth).ravel()
    overlay = np.empty(reference.size, dtype=np.int64)
    for index, value in enumerate(reference.tolist()):
        draw = generator.random()
        if draw < zeros:
            overlay[index] = 0
        elif value == 0:
            overlay[index] = generator.randrange(1, 65536)
        else:
            overlay[index] = min(65535, max(1, value + generator.randrange(-spread, spread + 1)))
    return overlay.reshape(depth.shape)


def identity(**entries):
    matrix = [ONE, 0, 0, 0, 0, ONE, 0, 0, 0, 0, ONE, 0]
    names = {f"m{i}{j}": 4 * i + j for i in range(3) for j in range(4)}
    for name, value in entries.items():
        matrix[names[name]] = value
    return tuple(matrix)


# CASES
def case_workload():
    generator = random.Random(11)
    frames = []

    # Rows 15 to the last of the second frame still span more than the band
    for rows, phase in ((48, 0), (32, 350)):
        config = FrameConfig(
            matrix=identity(m02=ONE // 2, m03=4096, m13=2048),
            thresh_near=0xFFFF,
            thresh_far=0xFFFF,
            band_base=-7,
            band_slope=SLOPE_ONE,
            frame_rows=rows,
            gain=16,
        )
        u, v = grid(rows)
        depth = (2000 + 2 * triangle(u + 3 * v + phase, 700)
                 + 4 * triangle(2 * u - 5 * v + 2 * phase, 900))
        frames.append((config, depth, overlay_for(config, depth, generator)))
    return frames


def helmet_matrix(focal, centre_x, centre_y, roll, pitch, yaw, lateral, forward):
    """K R K^-1 with the offset K t in the fourth column, in register units.

    Angles in degrees; offsets in depth units (0.25 mm).
    """
    def rotation():
        r, p, y = (math.radians(a) for a in (roll, pitch, yaw))
        about_z = [[math.cos(r), -math.sin(r), 0], [math.sin(r), math.cos(r), 0], [0, 0, 1]]
        about_x = [[1, 0, 0], [0, math.cos(p), -math.sin(p)], [0, math.sin(p), math.cos(p)]]
        about_y = [[math.cos(y), 0, math.sin(y)], [0, 1, 0], [-math.sin(y), 0, math.cos(y)]]
        return product(product(about_z, about_x), about_y)

    def product(left, right):
        return [[sum(left[i][k] * right[k][j] for k in range(3)) for j in range(3)]
                for i in range(3)]

    camera = [[focal, 0, centre_x], [0, focal, centre_y], [0, 0, 1]]
    inverse = [[1 / focal, 0, -centre_x / focal], [0, 1 / focal, -centre_y / focal], [0, 0, 1]]
    linear = product(product(camera, rotation()), inverse)
    offset = [focal * lateral + centre_x * forward, centre_y * forward, forward]
    matrix = []
    for i in range(3):
        matrix += [round(linear[i][j] * ONE) for j in range(3)] + [round(offset[i])]
    return tuple(matrix)


def case_helmet():
    generator = random.Random(12)
    # 32 mm lateral and 60 mm forward, 600-pixel focal length, centred on
    # the short frame so that its rows shrink about row 16, which leaves
    # rows 0 and 31 empty
    matrix = helmet_matrix(600, 512, 16, 0.1, 0.0, -0.6, lateral=128, forward=240)
    config = FrameConfig(
        matrix=matrix,
        thresh_near=1300,
        thresh_far=1450,
        band_base=0,
        band_slope=57016,
        frame_rows=32,
        gain=24,
    )
    u, v = grid(32)

    # Bench surface sloping away from about 0.23 m, with a nearer object on it
    wall = 900 + 5 * v + u // 16
    bump = np.maximum(0, 300 - np.abs(u - 600) // 2 - 8 * np.abs(v - 20))
    depth = with_holes(wall - bump, generator, 0.02)
    return [(config, depth, overlay_for(config, depth, generator))]


def case_edges():
    generator = random.Random(13)
    u, v = grid(16)

    # Both sides, top and bottom, far left for small depths through the
    # fourth column, band drops from the depth-dependent row offset
    near = FrameConfig(
        matrix=identity(m00=4 * ONE, m02=-100 * ONE, m03=-2000000, m13=16000),
        thresh_near=2000,
        thresh_far=4000,
        band_base=-7,
        band_slope=SLOPE_ONE,
        frame_rows=16,
        gain=32,
    )
    depth = 500 + np.mod(u * 37 + v * 101, 30000)
    depth = np.where(np.mod(u, 5) == 2, 200 + np.mod(7 * u + v, 300), depth)
    depth = np.where(np.mod(u, 64) == 7, 0, depth)

    # Full-scale entries: x and y near u and v for depths below 512, over-range
    # eye depth above, negative eye depth right of column 512, far right near it
    full = FrameConfig(
        matrix=(0x7FFFFF, -0x800000, -0x800000, 0,
                0, 0x7FFFFF, -0x800000, 0,
                -ONE // 4, 0, 0x7FFFFF, 0),
        thresh_near=2000,
        thresh_far=20000,
        band_base=-5,
        band_slope=SLOPE_ONE,
        frame_rows=16,
        gain=255,
    )
    scene = 1 + np.mod(u * 13 + v * 29, 511)
    scene = np.where(np.mod(u + v, 17) == 0, 600 + np.mod(u * 97, 60000), scene)
    scene = np.where(np.mod(u, 97) == 3, 0, scene)
    frames = [(near, depth), (full, scene)]
    return [(c, d, overlay_for(c, d, generator)) for c, d in frames]


def case_rows():
    generator = random.Random(14)

    # FRAME_ROWS of 18, 19 and 17 put Q off a multiple of 4. The second frame
    # keeps b at -7 (BAND_SLOPE 0), so its input may run a whole frame ahead
    # of the retire; the third ends with 15 rows in the band, which the
    # fourth (BAND_BASE 0) must wait for.
    shapes = (
        (18, 16, -7, SLOPE_ONE, 0),
        (19, 90, -7, 0, 0),
        (17, 200, -14, SLOPE_ONE, 0),
        (16, 40, 0, SLOPE_ONE, 0),
    )
    frames = []
    for rows, gain, base, slope, shift in shapes:
        config = FrameConfig(
            matrix=identity(m03=3000 + 100 * rows, m12=shift, m13=-1000),
            band_base=base,
            band_slope=slope,
            frame_rows=rows,
            gain=gain,
        )
        u, v = grid(rows)
        depth = 1500 + 5 * triangle(u + 7 * v + rows, 600) + 3 * triangle(v * 40 - u, 500)
        frames.append((config, with_holes(depth, generator, 0.03)))

    # Eye rows 0 to 19 lie above every window and leave as empty rows, more
    # than the band holds
    leading = FrameConfig(
        matrix=identity(m12=22 * ONE),
        band_base=20,
        band_slope=SLOPE_ONE,
        frame_rows=24,
        gain=5,
    )
    u, v = grid(24)
    frames.append((leading, 3000 + 2 * triangle(3 * u - v, 800)))

    # 14 leading rows, sent during the blanking before the frame
    late = FrameConfig(
        matrix=identity(m12=15 * ONE),
        band_base=14,
        band_slope=SLOPE_ONE,
        frame_rows=16,
        gain=70,
    )
    u, v = grid(16)
    frames.append((late, 2500 + 4 * triangle(u - 2 * v, 400)))
    return [(c, d, overlay_for(c, d, generator)) for c, d in frames]


def random_config(generator, rows, anywhere):
    if anywhere:
        matrix = tuple(generator.randrange(-(1 << 23), 1 << 23) for _ in range(12))
        base = generator.randrange(-2048, 2048)
    else:
        # Perturbed identity: scale and shear, shift, perspective, offset
        spreads = (2000, 100, 200000, 20000, 100, 2000, 200000, 20000, 8, 8, 2000, 20000)
        matrix = [entry + generator.randrange(-spread, spread + 1)
                  for entry, spread in zip(identity(), spreads)]
        base = generator.randrange(-14, 3)
    near = generator.randrange(0, 1 << 16)
    return FrameConfig(
        matrix=tuple(matrix),
        thresh_near=near,
        thresh_far=generator.randrange(0, 1 << 16),
        band_base=base,
        band_slope=generator.randrange(0, SLOPE_ONE + 1),
        frame_rows=rows,
        gain=generator.randrange(0, 256),
    )


def case_random():
    generator = random.Random(15)
    frames = []
    for anywhere in (True, False, False):
        config = random_config(generator, 16, anywhere)
        values = [0 if generator.random() < 0.08 else generator.randrange(1, 1 << 16)
                  for _ in range(16 * FRAME_WIDTH)]
        depth = np.array(values, dtype=np.int64).reshape(16, FRAME_WIDTH)
        frames.append((config, depth, overlay_for(config, depth, generator, spread=20000)))
    return frames


def case_reset():
    generator = random.Random(16)

    # BAND_BASE 2 over eye rows shifted down by 4: rows 0 and 1 lead, and
    # the last row is final two source rows before the frame ends
    config = FrameConfig(matrix=identity(m12=4 * ONE), band_base=2, frame_rows=16, gain=16)
    u, v = grid(16)
    frames = []
    for phase in (0, 200):
        depth = 1800 + 3 * triangle(u + 2 * v + phase, 1000)
        frames.append((config, with_holes(depth, generator, 0.02)))
    return [(c, d, overlay_for(c, d, generator)) for c, d in frames]


def case_bus():
    """Two depth frames, each under two configurations.

    A commit cut by hresetn leaves either configuration in the core, so the
    frames after it are checked against both.
    """
    generator = random.Random(17)
    first = FrameConfig(frame_rows=16, gain=16)
    second = FrameConfig(
        matrix=identity(m02=-2 * ONE, m03=3000, m12=ONE, m13=-2000),
        thresh_near=1800,
        thresh_far=2500,
        band_base=-5,
        band_slope=60000,
        frame_rows=16,
        gain=60,
    )
    u, v = grid(16)
    frames = []
    for phase in (0, 300):
        depth = with_holes(1700 + 4 * triangle(2 * u + 3 * v + phase, 800), generator, 0.03)
        overlay = overlay_for(first, depth, generator)
        frames += [(first, depth, overlay), (second, depth, overlay)]
    return frames


# RESET SWEEP PROBE
# After each reset the sweep sends these depths as the first pixels of row 0
# and reads what they added to RANGE_DROPS, BAND_DROPS and CLIPPED. The four
# configurations differ from each other and from the reset values in every
# field that acts on row 0, and taking any one such field from another of
# them changes those counts. The values came from a random search, and
# render_probe repeats the check on them. The reset values keep every
# footprint in rows -2 to 1, so their BAND_BASE and FRAME_ROWS are the
# exception.
SWEEP_PROBE = (
    1541, 3290, 8107, 11682, 9381, 13781, 18285, 15446,
    17851, 17794, 18154, 11288, 10904, 6837, 4604, 2822,
    62332, 2073, 14592, 6877, 5174, 7789, 4882, 15653,
    34381, 4136, 11273, 61377, 663, 52871, 6053, 16149,
)

SWEEP_CONFIGS = (
    FrameConfig(
        matrix=(-220032, 0, 3431056, 11317,
                -472717, ONE, 1012216, 325855,
                -609, 0, 45641, 10818),
        thresh_near=12227,
        thresh_far=26180,
        band_base=-6,
        band_slope=10560,
        frame_rows=17,
        gain=204,
    ),
    FrameConfig(
        matrix=(-63641, 0, -1265001, 188794,
                -116091, ONE, -428639, 371065,
                2892, 0, 198866, -7499),
        thresh_near=17579,
        thresh_far=32530,
        band_base=-4,
        band_slope=2869,
        frame_rows=22,
        gain=198,
    ),
    FrameConfig(
        matrix=(-339510, 0, 3061470, 363325,
                179478, ONE, -3150891, -20269,
                2633, 0, 41983, -3804),
        thresh_near=14588,
        thresh_far=17995,
        band_base=-5,
        band_slope=34802,
        frame_rows=24,
        gain=142,
    ),
    FrameConfig(
        matrix=(-202838, 0, 2181567, 78373,
                -379022, ONE, 3012803, 287240,
                3476, 0, 206916, 11896),
        thresh_near=15513,
        thresh_far=38880,
        band_base=-3,
        band_slope=25842,
        frame_rows=18,
        gain=194,
    ),
)

# Matrix entries by index, then scalar fields. Column 1 multiplies the row
# number and BAND_SLOPE the source row, so neither acts on row 0.
ROW_ZERO_FIELDS = (0, 2, 3, 4, 6, 7, 8, 10, 11,
                   "thresh_near", "thresh_far", "band_base", "frame_rows")


def probe_counts(config, depths):
    """RANGE_DROPS, BAND_DROPS and CLIPPED of pixels at the start of row 0."""
    range_drops = band_drops = clipped = 0
    for u, depth in enumerate(depths):
        eye = reproject_pixel(config.matrix, u, 0, depth)
        if eye.invalid:
            continue
        if eye.range_drop:
            range_drops += 1
            continue
        size, walk = footprint_rows(config, 0, eye)
        if eye.far:
            clipped += size * size
            continue
        for item in walk:
            clipped += item.clipped
            band_drops += item.outcome == "band_drop"
    return range_drops, band_drops, clipped


def field_value(config, name):
    return config.matrix[name] if isinstance(name, int) else getattr(config, name)


def with_field(config, other, name):
    if isinstance(name, int):
        matrix = list(config.matrix)
        matrix[name] = other.matrix[name]
        return replace(config, matrix=tuple(matrix))
    return replace(config, **{name: getattr(other, name)})


def case_sweep():
    """The probe configurations, each frame zero behind the probe."""
    generator = random.Random(18)
    frames = []
    for config in SWEEP_CONFIGS:
        depth = np.zeros((config.frame_rows, FRAME_WIDTH), dtype=np.int64)
        depth[0, :len(SWEEP_PROBE)] = SWEEP_PROBE
        overlay = np.array([generator.randrange(1 << 16) for _ in range(depth.size)],
                           dtype=np.int64).reshape(depth.shape)
        frames.append((config, depth, overlay))
    return frames


def render_probe(frames):
    """probe.hex: the probe length, then the three counts of each frame's
    configuration and of the reset values."""
    configs = [config for config, _, _ in frames] + [FrameConfig()]
    counts = [probe_counts(config, SWEEP_PROBE) for config in configs]
    for (config, depth, _), expected in zip(frames, counts):
        if np.count_nonzero(depth) != np.count_nonzero(SWEEP_PROBE) or \
                list(depth[0, :len(SWEEP_PROBE)]) != list(SWEEP_PROBE):
            raise ValueError("a sweep frame holds more than the probe")
        _, totals = splat_frame(config, depth)
        if (totals["RANGE_DROPS"], totals["BAND_DROPS"], totals["CLIPPED"]) != expected:
            raise ValueError("the probe counts disagree with the frame's splat")
    if len(set(counts)) != len(counts):
        raise ValueError(f"two configurations give the same probe counts: {counts}")
    reset = len(configs) - 1
    for first, second in itertools.permutations(range(len(configs)), 2):
        for name in ROW_ZERO_FIELDS:
            if first == reset and name in ("band_base", "frame_rows"):
                continue
            if field_value(configs[first], name) == field_value(configs[second], name):
                raise ValueError(f"configurations {first} and {second} share field {name}")
            mixed = with_field(configs[first], configs[second], name)
            if probe_counts(mixed, SWEEP_PROBE) == counts[first]:
                raise ValueError(f"field {name} of configuration {second} in configuration "
                                 f"{first} leaves the probe counts unchanged")
    values = [len(SWEEP_PROBE)] + [value for entry in counts for value in entry]
    return f"{values[0]:06x}\n" + hex_lines(values[1:], 8)


CASES = {
    "workload": case_workload,
    "helmet": case_helmet,
    "edges": case_edges,
    "rows": case_rows,
    "random": case_random,
    "reset": case_reset,
    "bus": case_bus,
    "sweep": case_sweep,
}


# FILES
COUNTER_ORDER = (
    "FRAMES_IN",
    "FRAMES_OUT",
    "PIXELS_IN",
    "INVALID_PIXELS",
    "RANGE_DROPS",
    "BAND_DROPS",
    "CLIPPED",
    "DEPTH_FRAMING",
    "OVERLAY_FRAMING",
)


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def crossing_lines(crossings):
    """One line a source row: a 1024-bit mask whose bit u marks pixel u."""
    lines = []
    for row in np.asarray(crossings, dtype=bool):
        mask = sum(1 << int(u) for u in np.nonzero(row)[0])
        lines.append(f"{mask:0256x}\n")
    return "".join(lines)


def render_case(frames):
    """File name to text for one case, with the model's expected results."""
    totals = dict.fromkeys(COUNTER_ORDER, 0)
    frame_lines = [f"{len(frames):06x}\n"]
    depth_text, overlay_text, alpha_text, count_text = [], [], [], []
    crossing_text = []
    for config, depth, overlay in frames:
        shape = (config.frame_rows, FRAME_WIDTH)
        depth = np.asarray(depth, dtype=np.int64).reshape(shape)
        overlay = np.asarray(overlay, dtype=np.int64).reshape(shape)
        if depth.min() < 0 or depth.max() > 0xFFFF or overlay.min() < 0 or overlay.max() > 0xFFFF:
            raise ValueError("depth and overlay must be 16-bit")

        eye_depth, counters = splat_frame(config, depth)
        alpha = compare(dilate(eye_depth), overlay, config.gain)
        own = dict.fromkeys(COUNTER_ORDER, 0)
        own.update(counters, FRAMES_IN=1, FRAMES_OUT=1)
        for name in COUNTER_ORDER:
            totals[name] += own[name]
        count_text.append(hex_lines([own[name] for name in COUNTER_ORDER], 8))

        for value, digits in zip(config.fields(), FIELD_DIGITS):
            frame_lines.append(f"{value:0{digits}x}\n")
        depth_text.append(hex_lines(depth.ravel().tolist(), 4))
        overlay_text.append(hex_lines(overlay.ravel().tolist(), 4))
        alpha_text.append(hex_lines(alpha.ravel().tolist(), 2))
        crossing_text.append(crossing_lines(frame_crossings(config, depth, banks=4)))

    return {
        "crossings.hex": "".join(crossing_text),
        "frames.hex": "".join(frame_lines),
        "depth.hex": "".join(depth_text),
        "overlay.hex": "".join(overlay_text),
        "alpha.hex": "".join(alpha_text),
        "counters.hex": hex_lines([accumulate(name, 0, totals[name]) for name in COUNTER_ORDER], 8),
        "frame_counters.hex": "".join(count_text),
    }


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def load_case(folder):
    """Frames of a written case as (config, depth, overlay), read back from its files."""
    folder = Path(folder)
    fields = read_hex(folder / "frames.hex")
    depth = read_hex(folder / "depth.hex")
    overlay = read_hex(folder / "overlay.hex")
    frames, offset = [], 0
    for index in range(fields[0]):
        config = FrameConfig.from_fields(fields[1 + 18 * index:19 + 18 * index])
        size = config.frame_rows * FRAME_WIDTH
        shape = (config.frame_rows, FRAME_WIDTH)
        frames.append((config,
                       np.array(depth[offset:offset + size]).reshape(shape),
                       np.array(overlay[offset:offset + size]).reshape(shape)))
        offset += size
    if offset != len(depth) or offset != len(overlay):
        raise ValueError(f"{folder}: pixel count does not match the frames")
    return frames


def main():
    parser = argparse.ArgumentParser(description="Write the top-level test cases.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    failed = 0
    for name in names:
        frames = CASES[name]()
        files = render_case(frames)
        if name == "sweep":
            files["probe.hex"] = render_probe(frames)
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
        counters = files["counters.hex"].split()
        print(name, " ".join(f"{label}={int(value, 16)}"
                             for label, value in zip(COUNTER_ORDER, counters)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
