from dataclasses import dataclass, field

import numpy as np

# GEOMETRY AND LIMITS
FRAME_WIDTH = 1024
WINDOW_ROWS = 15
DEPTH_MAX = 65535
FAR_LIMIT = 1 << 43
SLOPE_ONE = 1 << 16

COUNTER_NAMES = (
    "PIXELS_IN",
    "INVALID_PIXELS",
    "RANGE_DROPS",
    "BAND_DROPS",
    "CLIPPED",
)

# STATUS COUNTERS
# All ten in register order. The error counters stop at all ones, and the
# others wrap.
REGISTER_COUNTERS = (
    "FRAMES_IN",
    "FRAMES_OUT",
    "PIXELS_IN",
    "INVALID_PIXELS",
    "RANGE_DROPS",
    "BAND_DROPS",
    "CLIPPED",
    "DEPTH_FRAMING",
    "OVERLAY_FRAMING",
    "STALL_CYCLES",
)
SATURATING_COUNTERS = ("RANGE_DROPS", "BAND_DROPS", "DEPTH_FRAMING", "OVERLAY_FRAMING")
COUNTER_MAX = (1 << 32) - 1


# RECIPROCAL SEED TABLE
def seed_entry(index):
    # 2^23 / (0.5 + (2k+1)/256) is 2^31 / (129 + 2k); the divisor is odd, so
    # the quotient never ends in exactly one half and rounding is unambiguous.
    divisor = 129 + 2 * index
    return ((1 << 32) + divisor) // (2 * divisor)


SEED = tuple(seed_entry(index) for index in range(64))


# FIELD ENCODING
def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# FRAME CONFIGURATION
FIELD_BITS = (24,) * 12 + (16, 16, 12, 17, 11, 8)


@dataclass(frozen=True)
class FrameConfig:
    """One frame's captured configuration, with signed values.

    matrix[4*i + j] is m[i][j], signed with 16 fractional bits.
    """

    matrix: tuple = (1 << 16, 0, 0, 0, 0, 1 << 16, 0, 0, 0, 0, 1 << 16, 0)
    thresh_near: int = 2000
    thresh_far: int = 4000
    band_base: int = -7
    band_slope: int = SLOPE_ONE
    frame_rows: int = 1024
    gain: int = 16

    def __post_init__(self):
        object.__setattr__(self, "matrix", tuple(int(m) for m in self.matrix))
        if len(self.matrix) != 12:
            raise ValueError("matrix needs 12 entries")
        for entry in self.matrix:
            if not -(1 << 23) <= entry < (1 << 23):
                raise ValueError(f"matrix entry {entry} is not 24-bit signed")
        checks = (
            ("thresh_near", 0, 0xFFFF),
            ("thresh_far", 0, 0xFFFF),
            ("band_base", -2048, 2047),
            ("band_slope", 0, SLOPE_ONE),
            ("frame_rows", 16, 1024),
            ("gain", 0, 255),
        )
        for name, low, high in checks:
            value = getattr(self, name)
            if not low <= value <= high:
                raise ValueError(f"{name} = {value} is outside {low} to {high}")

    def m(self, row, column):
        return self.matrix[4 * row + column]

    def fields(self):
        """The 18 register values, in two's complement, in file order."""
        values = list(self.matrix) + [
            self.thresh_near,
            self.thresh_far,
            self.band_base,
            self.band_slope,
            self.frame_rows,
            self.gain,
        ]
        return [to_unsigned(v, bits) for v, bits in zip(values, FIELD_BITS)]

    @classmethod
    def from_fields(cls, values):
        values = list(values)
        if len(values) != 18:
            raise ValueError("a frame configuration has 18 fields")
        matrix = tuple(to_signed(v, 24) for v in values[:12])
        return cls(
            matrix=matrix,
            thresh_near=values[12],
            thresh_far=values[13],
            band_base=to_signed(values[14], 12),
            band_slope=values[15],
            frame_rows=values[16],
            gain=values[17],
        )


# REPROJECTION
def row_terms(matrix, u, v):
    return tuple(
        matrix[4 * i] * u + matrix[4 * i + 1] * v + matrix[4 * i + 2]
        for i in range(3)
    )


def projection(matrix, terms, depth):
    return tuple(depth * terms[i] + (matrix[4 * i + 3] << 16) for i in range(3))


def leading_zeros_32(value):
    return 32 - value.bit_length()


def newton_step(a, x):
    t = (a * x) >> 24
    e = (1 << 24) - t
    return (x * e) >> 23


def reciprocal(a):
    """Seed and two Newton steps for a 24-bit a in [2^23, 2^24).

    Returns (x0, x1, x2), each with 23 fractional bits, x2 close to 2^47 / a.
    """
    if not (1 << 23) <= a < (1 << 24):
        raise ValueError("a must have bit 23 set and fit 24 bits")
    x0 = SEED[(a >> 17) & 63]
    x1 = newton_step(a, x0)
    x2 = newton_step(a, x1)
    return x0, x1, x2


@dataclass
class EyePixel:
    """Outcome of one source pixel.

    The flags are exclusive in this order: invalid, range_drop, far.
    z is P[2] >>> 16 whatever the flags say, x and y are None unless the
    pixel is valid, in range and on frame.
    """

    z: int
    x: int = None
    y: int = None
    invalid: bool = False
    range_drop: bool = False
    far: bool = False
    trace: dict = field(default_factory=dict, repr=False)

    @property
    def splats(self):
        return not (self.invalid or self.range_drop)


def reproject_pixel(matrix, u, v, depth):
    """Reproject source pixel (u, v) with depth; every intermediate is in trace."""
    terms = row_terms(matrix, u, v)
    p = projection(matrix, terms, depth)
    z = p[2] >> 16
    trace = {"r": terms, "P": p, "z": z}
    if depth == 0:
        return EyePixel(z=z, invalid=True, trace=trace)
    if z <= 0 or z > DEPTH_MAX:
        return EyePixel(z=z, range_drop=True, trace=trace)

    # Normalization and reciprocal
    n = leading_zeros_32(p[2])
    normalized = p[2] << n
    a = normalized >> 8
    x0, x1, x2 = reciprocal(a)
    trace.update(n=n, M=normalized, a=a, seed_index=(normalized >> 25) & 63,
                 x0=x0, x1=x1, x2=x2)

    # Coordinates
    shifted = (p[0] << n, p[1] << n)
    trace["A"] = shifted
    if any(s < -FAR_LIMIT or s >= FAR_LIMIT for s in shifted):
        return EyePixel(z=z, far=True, trace=trace)
    high = (shifted[0] >> 16, shifted[1] >> 16)
    x = (high[0] * x2) >> 35
    y = (high[1] * x2) >> 35
    trace.update(H=high, x=x, y=y)
    return EyePixel(z=z, x=x, y=y, trace=trace)


# SPLAT
def footprint_size(z, thresh_near, thresh_far):
    if z < thresh_near:
        return 4
    if z < thresh_far:
        return 3
    return 2


def footprint_origin(x, y, size):
    """First column and eye row of the footprint (left, top)."""
    return (x + 8 - 8 * size) >> 4, (y + 8 - 8 * size) >> 4


def band_base(source_row, base, slope):
    return base + ((source_row * slope) >> 16)


@dataclass
class FootprintRow:
    """One footprint row and its outcome: 'clipped', 'band_drop' or 'merge'.

    columns lists the lanes kept for a merge, clipped counts the lanes (or
    the whole row) added to CLIPPED.
    """

    row: int
    outcome: str
    columns: tuple = ()
    clipped: int = 0


def footprint_rows(config, source_row, eye):
    """Walk the footprint of a valid, in-range eye pixel row by row.

    An off-frame pixel gives no rows; the caller counts S*S clipped lanes.
    """
    size = footprint_size(eye.z, config.thresh_near, config.thresh_far)
    if eye.far:
        return size, []
    left, top = footprint_origin(eye.x, eye.y, size)
    base = band_base(source_row, config.band_base, config.band_slope)
    rows = []
    for row in range(top, top + size):
        if row < 0 or row >= config.frame_rows:
            rows.append(FootprintRow(row, "clipped", clipped=size))
        elif row < base or row > base + WINDOW_ROWS - 1:
            rows.append(FootprintRow(row, "band_drop"))
        else:
            columns = tuple(c for c in range(left, left + size)
                            if 0 <= c < FRAME_WIDTH)
            rows.append(FootprintRow(row, "merge", columns, size - len(columns)))
    return size, rows


def merge_depth(stored, depth):
    """Minimum with zero larger than any valid depth."""
    if stored == 0:
        return depth
    if depth == 0:
        return stored
    return min(stored, depth)


# SPLAT ROUNDS
# Alpha does not depend on the bank count. The round of a source pixel does:
# at four banks a 16-pixel word holds a footprint row, and a round in which
# a walked row spans two words takes six cycles instead of four.
ROUND_CYCLES = 4
CROSSING_CYCLES = 6
WORD_PIXELS = {8: 8, 4: 16}


def crosses_word(config, source_row, eye, banks=4):
    """True when a footprint row that reaches a bank spans two words.

    Only merged rows reach a bank, and their columns are already clipped to
    the frame, so a footprint cut at an edge or cut off by the window is
    judged on what is left of it. At eight banks the two words of a row lie
    in two banks and the round stays at four cycles.
    """
    if banks == 8 or not eye.splats or eye.far:
        return False
    width = WORD_PIXELS[banks]
    _, walk = footprint_rows(config, source_row, eye)
    for item in walk:
        if item.outcome == "merge" and item.columns:
            if item.columns[0] // width != item.columns[-1] // width:
                return True
    return False


def round_cycles(config, source_row, eye, banks=4):
    return CROSSING_CYCLES if crosses_word(config, source_row, eye, banks) else ROUND_CYCLES


def frame_crossings(config, depth, banks=4):
    """Boolean array (FRAME_ROWS, 1024): the pixels that take a six-cycle round."""
    rows = config.frame_rows
    depth = np.asarray(depth, dtype=np.int64).reshape(rows, FRAME_WIDTH)
    crossings = np.zeros((rows, FRAME_WIDTH), dtype=bool)
    if banks == 8:
        return crossings
    for v in range(rows):
        source_row = depth[v].tolist()
        for u in range(FRAME_WIDTH):
            eye = reproject_pixel(config.matrix, u, v, source_row[u])
            crossings[v, u] = crosses_word(config, v, eye, banks)
    return crossings


def cycles_per_kpixel(crossings, first_row=15):
    """Splat cycles per 1,000 pixels over rows first_row to the last.

    The bench's figure is the time from the last pixel of row first_row - 1
    to the last pixel of the frame, rounded to the nearest whole number the
    same way.
    """
    window = np.asarray(crossings)[first_row:]
    pixels = window.size
    cycles = ROUND_CYCLES * pixels + (CROSSING_CYCLES - ROUND_CYCLES) * int(window.sum())
    return (cycles * 1000 + pixels // 2) // pixels


# DILATION
def dilate(eye_depth):
    """3x3 minimum of valid depths; pixels outside the frame are invalid."""
    depth = np.asarray(eye_depth, dtype=np.int64)
    rows, columns = depth.shape
    infinity = DEPTH_MAX + 1
    padded = np.full((rows + 2, columns + 2), infinity, dtype=np.int64)
    padded[1:-1, 1:-1] = np.where(depth == 0, infinity, depth)
    result = np.full((rows, columns), infinity, dtype=np.int64)
    for i in range(3):
        for j in range(3):
            result = np.minimum(result, padded[i:i + rows, j:j + columns])
    return np.where(result == infinity, 0, result)


# COMPARE
def compare_pixel(dilated, overlay, gain):
    if overlay == 0:
        return 0
    if dilated == 0:
        return 255
    value = 128 + (((dilated - overlay) * gain) >> 8)
    return max(0, min(255, value))


def compare(dilated, overlay, gain):
    dilated = np.asarray(dilated, dtype=np.int64)
    overlay = np.asarray(overlay, dtype=np.int64)
    value = np.clip(128 + (((dilated - overlay) * gain) >> 8), 0, 255)
    value = np.where(dilated == 0, 255, value)
    return np.where(overlay == 0, 0, value)


# FRAME
@dataclass
class FrameResult:
    alpha: np.ndarray
    counters: dict
    eye_depth: np.ndarray
    dilated: np.ndarray


def splat_frame(config, depth):
    """Splat a frame's depth pixels into an eye z-buffer and count the drops.

    The band holds exactly the window's rows, so a whole-frame z-buffer that
    takes only in-window rows gives the same rows as the rolling band.
    """
    rows = config.frame_rows
    depth = np.asarray(depth, dtype=np.int64).reshape(rows, FRAME_WIDTH)
    matrix = config.matrix
    buffer = [[0] * FRAME_WIDTH for _ in range(rows)]
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    counters["PIXELS_IN"] = rows * FRAME_WIDTH

    for v in range(rows):
        source_row = depth[v].tolist()
        for u in range(FRAME_WIDTH):
            eye = reproject_pixel(matrix, u, v, source_row[u])
            if eye.invalid:
                counters["INVALID_PIXELS"] += 1
                continue
            if eye.range_drop:
                counters["RANGE_DROPS"] += 1
                continue
            size, walk = footprint_rows(config, v, eye)
            if eye.far:
                counters["CLIPPED"] += size * size
                continue
            for item in walk:
                counters["CLIPPED"] += item.clipped
                if item.outcome == "band_drop":
                    counters["BAND_DROPS"] += 1
                elif item.outcome == "merge":
                    line = buffer[item.row]
                    for column in item.columns:
                        line[column] = merge_depth(line[column], eye.z)

    return np.array(buffer, dtype=np.int64), counters


def accumulate(name, count, increment):
    """A status counter after an increment: saturating or modulo 2^32."""
    if name not in REGISTER_COUNTERS:
        raise KeyError(name)
    total = count + increment
    if name in SATURATING_COUNTERS:
        return min(total, COUNTER_MAX)
    return total & COUNTER_MAX


def run_frame(config, depth, overlay):
    """Alpha pixels and counter increments of one frame."""
    eye_depth, counters = splat_frame(config, depth)
    dilated = dilate(eye_depth)
    overlay = np.asarray(overlay, dtype=np.int64).reshape(eye_depth.shape)
    alpha = compare(dilated, overlay, config.gain)
    return FrameResult(alpha, counters, eye_depth, dilated)
