import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import occ_model as model

WRAPPING = [name for name in model.REGISTER_COUNTERS if name not in model.SATURATING_COUNTERS]


def count_events(name, start, events):
    count = start
    for _ in range(events):
        count = model.accumulate(name, count, 1)
    return count


# SATURATING COUNTERS
@pytest.mark.parametrize("name", model.SATURATING_COUNTERS)
def test_error_counter_stops_at_all_ones(name):
    assert model.accumulate(name, 0xFFFFFFFD, 1) == 0xFFFFFFFE
    assert model.accumulate(name, 0xFFFFFFFE, 1) == 0xFFFFFFFF
    assert model.accumulate(name, 0xFFFFFFFF, 1) == 0xFFFFFFFF
    assert count_events(name, 0xFFFFFFFE, 2) == 0xFFFFFFFF
    assert count_events(name, 0xFFFFFFFC, 11) == 0xFFFFFFFF
    assert model.accumulate(name, 0xFFFFFFFF, 0) == 0xFFFFFFFF


# WRAPPING COUNTERS
@pytest.mark.parametrize("name", WRAPPING)
def test_other_counters_wrap(name):
    assert model.accumulate(name, 0xFFFFFFFE, 1) == 0xFFFFFFFF
    assert model.accumulate(name, 0xFFFFFFFF, 1) == 0
    assert count_events(name, 0xFFFFFFFE, 3) == 1


def test_clipped_wraps_by_whole_increments():
    assert model.accumulate("CLIPPED", 0xFFFFFFF0, 31) == 0xF
    assert model.accumulate("CLIPPED", 0xFFFFFFE0, 31) == 0xFFFFFFFF


def test_counter_sets():
    assert len(model.REGISTER_COUNTERS) == 10
    assert len(WRAPPING) == 6
    assert set(model.COUNTER_NAMES) <= set(model.REGISTER_COUNTERS)
    with pytest.raises(KeyError):
        model.accumulate("DROPS", 0, 1)
