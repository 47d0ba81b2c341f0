import random
import re
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import gen_seed_table
import occ_model as model

ONE = 1 << 16
IDENTITY = model.FrameConfig().matrix


def single_pixel_frame(u, v, depth, **fields):
    """Splat a 16-row frame whose only valid pixel is (u, v)."""
    config = model.FrameConfig(frame_rows=16, **fields)
    frame = np.zeros((16, model.FRAME_WIDTH), dtype=np.int64)
    frame[v, u] = depth
    return model.splat_frame(config, frame)


# RECIPROCAL
def test_seed_table_values():
    for index, value in enumerate(model.SEED):
        exact = Fraction(1 << 23) / (Fraction(1, 2) + Fraction(2 * index + 1, 256))
        assert value == round(exact)
        assert 0 < value < (1 << 25)


def test_seed_module_matches_table():
    text = Path(gen_seed_table.OUTPUT).read_text()
    assert text == gen_seed_table.render()
    entries = dict((int(k), int(v)) for k, v in re.findall(r"6'd(\d+): seed = 25'd(\d+);", text))
    assert entries == dict(enumerate(model.SEED))
    assert text.splitlines()[0].startswith("// ")


def reciprocal_inputs():
    # Both ends of every seed segment, where the seed is worst, and a stride
    for index in range(64):
        start = (1 << 23) + (index << 17)
        yield from range(start, start + 256)
        yield from range(start + (1 << 17) - 256, start + (1 << 17))
    yield from range(1 << 23, 1 << 24, 997)


def test_reciprocal_error_after_two_steps():
    worst = 0.0
    for a in reciprocal_inputs():
        x0, x1, x2 = model.reciprocal(a)
        assert x2 <= (1 << 24)
        error = abs(Fraction(a * x2, 1 << 47) - 1)
        worst = max(worst, error)
        assert abs(Fraction(a * x0, 1 << 47) - 1) < Fraction(1, 128)
    assert worst < Fraction(1, 1 << 22)


# REPROJECTION
def test_identity_maps_source_to_eye():
    generator = random.Random(1)
    points = [(0, 0, 1), (1023, 1023, 1), (1023, 1023, 65535), (0, 1023, 65535)]
    points += [(generator.randrange(1024), generator.randrange(1024),
                generator.randrange(1, 65536)) for _ in range(5000)]
    for u, v, depth in points:
        eye = model.reproject_pixel(IDENTITY, u, v, depth)
        assert eye.z == depth
        assert abs(eye.x - 16 * u) <= 1
        assert abs(eye.y - 16 * v) <= 1


def test_invalid_and_range_rules():
    # Depth zero is only invalid, whatever the eye depth would be
    offset = list(IDENTITY)
    offset[11] = 70000
    eye = model.reproject_pixel(tuple(offset), 5, 5, 0)
    assert eye.invalid and not eye.range_drop and not eye.far

    # Eye depth limits
    for z, dropped in ((0, True), (-1, True), (1, False), (65535, False), (65536, True)):
        matrix = list(IDENTITY)
        matrix[10] = 0
        matrix[11] = z
        eye = model.reproject_pixel(tuple(matrix), 0, 0, 100)
        assert eye.z == z
        assert eye.range_drop == dropped
        assert not eye.invalid


def test_far_limit_and_coordinate_width():
    # d = 1 and P[2] = 2^16 give n = 15 and the largest reciprocal, so
    # P[0] = 2^28 puts A[0] exactly on 2^43
    def eye_for(p0):
        matrix = [0, 0, p0 % ONE, p0 // ONE, 0, 0, 0, 0, 0, 0, ONE, 0]
        return model.reproject_pixel(tuple(matrix), 0, 0, 1)

    assert eye_for((1 << 28) - 1).x == (1 << 16) - 1
    assert eye_for(1 << 28).far
    assert eye_for(-(1 << 28)).x == -(1 << 16)
    assert eye_for(-(1 << 28) - 1).far


# SPLAT
def test_footprint_sizes_and_origin():
    assert model.footprint_size(1999, 2000, 4000) == 4
    assert model.footprint_size(2000, 2000, 4000) == 3
    assert model.footprint_size(4000, 2000, 4000) == 2
    assert model.footprint_origin(16 * 10, 16 * 20, 4) == (8, 18)
    assert model.footprint_origin(16 * 10, 16 * 20, 3) == (9, 19)
    assert model.footprint_origin(16 * 10 - 1, 16 * 20, 2) == (9, 19)
    assert model.footprint_origin(16 * 10 - 9, 16 * 20, 2) == (8, 19)
    assert model.footprint_origin(-8, -9, 2) == (-1, -2)


@pytest.mark.parametrize("column", [0, 1, 1022, 1023])
def test_clipping_never_wraps(column):
    buffer, counters = single_pixel_frame(column, 8, 1000)
    left = column - 2
    kept = [c for c in range(left, left + 4) if 0 <= c < model.FRAME_WIDTH]
    written = np.argwhere(buffer > 0)
    assert sorted(set(written[:, 0].tolist())) == [6, 7, 8, 9]
    assert sorted(set(written[:, 1].tolist())) == kept
    assert counters["CLIPPED"] == 4 * (4 - len(kept))


def test_clipping_far_off_frame():
    generator = random.Random(2)
    config = model.FrameConfig(frame_rows=64)
    for _ in range(20000):
        x = generator.randrange(-(1 << 16), 1 << 16)
        y = generator.randrange(-(1 << 16), 1 << 16)
        eye = model.EyePixel(z=generator.randrange(1, 65536), x=x, y=y)
        size, rows = model.footprint_rows(config, generator.randrange(64), eye)
        for row in rows:
            assert all(0 <= c < model.FRAME_WIDTH for c in row.columns)
            if row.outcome == "merge":
                assert 0 <= row.row < config.frame_rows
                assert len(row.columns) + row.clipped == size


def test_off_frame_counts_whole_footprint():
    matrix = list(IDENTITY)
    matrix[3] = 0x7FFFFF
    config = model.FrameConfig(matrix=tuple(matrix), frame_rows=16, thresh_near=0, thresh_far=0)
    eye = model.reproject_pixel(config.matrix, 0, 0, 1)
    assert eye.far
    frame = np.zeros((16, model.FRAME_WIDTH), dtype=np.int64)
    frame[0, 0] = 1
    buffer, counters = model.splat_frame(config, frame)
    assert counters["CLIPPED"] == 4 and not buffer.any()


def test_band_base_formula():
    assert [model.band_base(s, -7, ONE) for s in (0, 1, 1023)] == [-7, -6, 1016]
    assert [model.band_base(s, 60, 0) for s in (0, 500)] == [60, 60]
    assert model.band_base(1023, 0, 57016) == 890
    assert model.band_base(3, -2048, 21846) == -2047
    assert model.band_base(1, 0, 32768) == 0
    assert model.band_base(1023, 0, 65535) == 1022
    for slope in (0, 1, 32768, 57016, 65535, ONE):
        bases = [model.band_base(s, -5, slope) for s in range(1024)]
        assert all(0 <= b - a <= 1 for a, b in zip(bases, bases[1:]))


def test_band_window_edges():
    config = model.FrameConfig(frame_rows=64, band_base=10, band_slope=0, thresh_near=0, thresh_far=0)
    outcomes = {}
    for row in (9, 10, 24, 25):
        eye = model.EyePixel(z=100, x=16 * 100, y=16 * row + 8)
        _, rows = model.footprint_rows(config, 0, eye)
        outcomes.update((item.row, item.outcome) for item in rows)
    assert outcomes[9] == "band_drop" and outcomes[10] == "merge"
    assert outcomes[24] == "merge" and outcomes[25] == "band_drop"


def test_merge_keeps_smaller_valid_depth():
    assert model.merge_depth(0, 7) == 7
    assert model.merge_depth(7, 0) == 7
    assert model.merge_depth(9, 7) == 7
    assert model.merge_depth(5, 7) == 5


# DILATION AND COMPARE
def test_dilation_of_single_point():
    depth = np.zeros((16, model.FRAME_WIDTH), dtype=np.int64)
    depth[5, 100] = 321
    result = model.dilate(depth)
    assert set(map(tuple, np.argwhere(result > 0).tolist())) == {
        (5 + i, 100 + j) for i in (-1, 0, 1) for j in (-1, 0, 1)}
    assert (result[result > 0] == 321).all()

    corner = np.zeros((16, model.FRAME_WIDTH), dtype=np.int64)
    corner[15, 1023] = 9
    assert int((model.dilate(corner) > 0).sum()) == 4

    pair = np.zeros((16, model.FRAME_WIDTH), dtype=np.int64)
    pair[5, 10], pair[5, 12] = 50, 40
    assert model.dilate(pair)[5, 11] == 40


def test_compare_clamps_and_invalid_rules():
    assert model.compare_pixel(0, 0, 16) == 0
    assert model.compare_pixel(1000, 0, 16) == 0
    assert model.compare_pixel(0, 1000, 16) == 255
    assert model.compare_pixel(1000, 1000, 255) == 128
    assert model.compare_pixel(65535, 1, 255) == 255
    assert model.compare_pixel(1, 65535, 255) == 0
    assert model.compare_pixel(1000, 1001, 1) == 127
    assert model.compare_pixel(1001, 1000, 1) == 128
    assert model.compare_pixel(1256, 1000, 128) == 255
    assert model.compare_pixel(1254, 1000, 128) == 255
    assert model.compare_pixel(1252, 1000, 128) == 254

    generator = random.Random(3)
    dilated = [generator.choice([0, generator.randrange(1, 65536)]) for _ in range(4000)]
    overlay = [generator.choice([0, generator.randrange(1, 65536)]) for _ in range(4000)]
    for gain in (0, 1, 16, 255):
        vector = model.compare(dilated, overlay, gain).tolist()
        assert vector == [model.compare_pixel(d, o, gain) for d, o in zip(dilated, overlay)]


# CONFIGURATION AND CASES
def test_config_fields_round_trip():
    config = model.FrameConfig(
        matrix=(0x7FFFFF, -0x800000, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8),
        band_base=-2048, band_slope=ONE, frame_rows=17, gain=255)
    fields = config.fields()
    assert fields[:3] == [0x7FFFFF, 0x800000, 0xFFFFFF]
    assert fields[14] == 0x800
    assert model.FrameConfig.from_fields(fields) == config


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_committed_case_matches_model(name):
    folder = gen_cases.CASES_DIR / name
    frames = gen_cases.load_case(folder)
    rendered = gen_cases.render_case(frames)
    for file_name in ("frames.hex", "alpha.hex", "counters.hex"):
        assert (folder / file_name).read_text() == rendered[file_name], file_name
