import dataclasses
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import gen_full_frame
import occ_model as model


def assert_same_splat(config, depth):
    expected_depth, expected_counters = model.splat_frame(config, depth)
    eye_depth, counters = gen_full_frame.splat_frame(config, depth)
    assert counters == expected_counters
    assert np.array_equal(eye_depth, expected_depth)


# AGAINST THE MODEL
@pytest.mark.parametrize("name", ["edges", "helmet", "random", "rows"])
def test_committed_case_splats_alike(name):
    for config, depth, _ in gen_cases.load_case(gen_cases.CASES_DIR / name):
        assert_same_splat(config, depth)


@pytest.mark.parametrize("first_row", [0, 560, 1000])
def test_scene_rows_splat_alike(first_row):
    generator = np.random.default_rng(first_row)
    for frame, config in enumerate(gen_full_frame.frame_configs()):
        short = dataclasses.replace(config, frame_rows=24)
        assert_same_splat(short, gen_full_frame.bench_scene(24, first_row, frame, generator))


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_configuration_splats_alike(seed):
    generator = random.Random(seed)
    config = gen_cases.random_config(generator, 16, anywhere=seed == 1)
    values = [0 if generator.random() < 0.05 else generator.randrange(1, 1 << 16)
              for _ in range(16 * model.FRAME_WIDTH)]
    assert_same_splat(config, np.array(values, dtype=np.int64).reshape(16, model.FRAME_WIDTH))


# FILES
def test_files_match_the_case_writer():
    frames = gen_cases.load_case(gen_cases.CASES_DIR / "reset")
    rendered = []
    for config, depth, overlay in frames:
        eye_depth, counters = gen_full_frame.splat_frame(config, depth)
        alpha = model.compare(model.dilate(eye_depth), overlay, config.gain)
        rendered.append((config, depth, overlay, alpha, counters))
    _, files = gen_full_frame.render(rendered)
    for name, text in files.items():
        assert text == (gen_cases.CASES_DIR / "reset" / name).read_text(), name


def test_full_frames_differ_and_keep_in_the_band():
    generator = np.random.default_rng(240)
    frames = []
    for frame, config in enumerate(gen_full_frame.frame_configs()):
        assert config.frame_rows == 1024
        assert (config.band_base, config.band_slope) == (-7, model.SLOPE_ONE)
        depth = gen_full_frame.bench_scene(1024, 0, frame, generator)
        _, counters = gen_full_frame.splat_frame(config, depth)
        assert counters["BAND_DROPS"] == 0
        frames.append(depth)
    assert not np.array_equal(frames[0], frames[1])
