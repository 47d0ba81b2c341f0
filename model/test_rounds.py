import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import gen_full_frame
import gen_round_cases
import occ_model as model

ONE = 1 << 16


def identity_pixel(u, v=8, depth=1000, **fields):
    """The eye pixel and configuration of source pixel (u, v) under the identity."""
    config = model.FrameConfig(frame_rows=16, **fields)
    return config, model.reproject_pixel(config.matrix, u, v, depth)


# ROUNDS OF ONE PIXEL
@pytest.mark.parametrize("size, depth", [(4, 1000), (3, 3000), (2, 5000)])
def test_crossing_follows_the_first_column(size, depth):
    seen = set()
    for u in range(16, 64):
        config, eye = identity_pixel(u, depth=depth)
        assert model.footprint_size(eye.z, config.thresh_near, config.thresh_far) == size
        left = model.footprint_origin(eye.x, eye.y, size)[0]
        seen.add(left % 16)
        crosses = left % 16 > 16 - size
        assert model.crosses_word(config, 8, eye) == crosses, (size, u)
        assert model.round_cycles(config, 8, eye) == (6 if crosses else 4)
    assert seen == set(range(16))


def test_eight_banks_keep_four_cycles():
    for u in range(16, 48):
        config, eye = identity_pixel(u)
        assert model.round_cycles(config, 8, eye, banks=8) == 4


def test_edge_footprints_are_judged_on_clipped_columns():
    # u = 0 and 1 start at -2 and -1: the lanes left lie in word 0.
    # u = 1022 and 1023 start at 1020 and 1021: they end in word 63.
    for u in (0, 1, 1022, 1023):
        config, eye = identity_pixel(u)
        assert not model.crosses_word(config, 8, eye), u
    # u = 1009 starts at 1007 and spans words 62 and 63.
    config, eye = identity_pixel(1009)
    assert model.crosses_word(config, 8, eye)


def test_rows_outside_the_window_or_frame_do_not_count():
    # At v = 8 with BAND_BASE 20 every footprint row lies above the window.
    config, eye = identity_pixel(17, band_base=20)
    assert not model.crosses_word(config, 8, eye)
    # Two of the four rows inside the window are enough.
    config, eye = identity_pixel(17, band_base=0)
    walk = model.footprint_rows(config, 8, eye)[1]
    assert [item.outcome for item in walk] == ["band_drop", "band_drop", "merge", "merge"]
    assert model.crosses_word(config, 8, eye)
    # A footprint wholly below the frame's last row takes no bank.
    config, eye = identity_pixel(17, v=15, matrix=(ONE, 0, 0, 0, 0, ONE, 6 * ONE, 0, 0, 0, ONE, 0))
    assert all(item.outcome == "clipped" for item in model.footprint_rows(config, 15, eye)[1])
    assert not model.crosses_word(config, 15, eye)


def test_dropped_pixels_take_four_cycles():
    config, eye = identity_pixel(17, depth=0)
    assert eye.invalid and model.round_cycles(config, 8, eye) == 4


# CYCLE FIGURE
def test_figure_of_four_and_six_cycle_rounds():
    none = np.zeros((20, model.FRAME_WIDTH), dtype=bool)
    assert model.cycles_per_kpixel(none) == 4000
    assert model.cycles_per_kpixel(~none) == 6000
    share = none.copy()
    share[:, 13::16] = share[:, 14::16] = share[:, 15::16] = True
    assert model.cycles_per_kpixel(share) == 4375


def test_workload_figure():
    # 189 of each row's 1,024 footprints cross a word, not 192: see the notes.
    frames = gen_cases.load_case(gen_cases.CASES_DIR / "workload")
    for config, depth, _ in frames:
        crossings = model.frame_crossings(config, depth)
        assert model.cycles_per_kpixel(crossings) == 4369
        assert set(crossings.sum(axis=1).tolist()) <= {188, 189, 190}


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_committed_crossings_match_model(name):
    folder = gen_cases.CASES_DIR / name
    frames = gen_cases.load_case(folder)
    text = "".join(gen_cases.crossing_lines(model.frame_crossings(config, depth))
                   for config, depth, _ in frames)
    assert (folder / "crossings.hex").read_text() == text


# WHOLE-FRAME CROSSINGS
@pytest.mark.parametrize("name", ["workload", "edges", "helmet", "random", "rows"])
def test_array_crossings_match_model(name):
    for config, depth, _ in gen_cases.load_case(gen_cases.CASES_DIR / name):
        assert np.array_equal(gen_full_frame.frame_crossings(config, depth),
                              model.frame_crossings(config, depth))


def test_array_crossings_on_full_size_scene_rows():
    generator = np.random.default_rng(3)
    config = gen_full_frame.frame_configs()[0]
    depth = gen_full_frame.bench_scene(1024, 0, 1, generator)
    piece = model.FrameConfig(matrix=config.matrix, frame_rows=24, band_base=-7)
    rows = depth[500:524]
    assert np.array_equal(gen_full_frame.frame_crossings(piece, rows),
                          model.frame_crossings(piece, rows))


# ROUND CASES
def test_round_cases_hold_what_they_claim():
    assert all(model.frame_crossings(config, depth).all()
               for config, depth, _ in gen_round_cases.case_rounds_cross())
    for config, depth, _ in gen_round_cases.case_rounds_aligned():
        assert not model.frame_crossings(config, depth).any()
    counts = gen_round_cases.transitions(gen_round_cases.in_every_order())
    for order in ((4, 4), (4, 6), (6, 4), (6, 6)):
        assert counts.get(order + (True,), 0) > 0, order


def test_unclipped_judgement_differs_at_the_edges():
    for config, depth, _ in gen_round_cases.case_rounds_edges()[::3]:
        clipped = model.frame_crossings(config, depth)
        unclipped = gen_round_cases.unclipped_crossings(config, depth)
        assert (unclipped & ~clipped)[2:].sum() > 0
        assert not (clipped & ~unclipped).any()


# BANK PIPELINE FAULT CASES
@pytest.mark.parametrize("name", list(gen_round_cases.CASES))
def test_round_case_files_match_model(name):
    folder = gen_cases.CASES_DIR / name
    for file_name, text in gen_cases.render_case(gen_round_cases.CASES[name]()).items():
        assert (folder / file_name).read_text() == text, file_name


def test_groups_case_follows_a_two_group_crossing_with_all_groups():
    (config, depth, _), = gen_round_cases.case_rounds_groups()
    seen = 0
    for u in range(96, 1000, 2):
        far = gen_round_cases.eye_pixel(config, u, 7, depth)
        near = gen_round_cases.eye_pixel(config, u + 1, 7, depth)
        if not model.crosses_word(config, 7, far[0]):
            continue
        assert sorted(item.row % 4 for item in far[1]) == [2, 3]
        assert sorted(item.row % 4 for item in near[1]) == [0, 1, 2, 3]
        assert not model.crosses_word(config, 7, near[0])
        seen += 1
    assert seen > 400


def test_recover_case_has_one_crossing_at_each_column_of_a_word():
    (config, depth, _), = gen_round_cases.case_rounds_recover()
    crossings = model.frame_crossings(config, depth)
    for row in crossings:
        columns = np.nonzero(row)[0]
        assert sorted(columns % 16) == list(range(16))
        # more than the bench's 16 settling pixels between crossings
        assert (np.diff(columns) > 16).all()


def test_sparse_cases_splat_only_their_pixels():
    for name in ("rounds_bypass", "rounds_single", "rounds_stale", "rounds_reuse"):
        for config, depth, _ in gen_round_cases.CASES[name]():
            assert np.count_nonzero(depth) <= 6


def test_fault_that_alpha_cannot_show_is_refused():
    (config, depth, overlay), = gen_round_cases.case_rounds_bypass()
    eye, _ = model.splat_frame(config, depth)
    with pytest.raises(ValueError):
        gen_round_cases.require_visible((config, depth, overlay), eye, "no change")
