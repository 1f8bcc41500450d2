import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.pia_model import (  # noqa: E402
    NUM_COLS, NUM_RESIDENTS, NUM_ROWS, PiaModel, batch_end_record,
    resident_record, unload_pace)

EVERY_SLOT = [(row, col, slot) for row in range(NUM_ROWS)
              for col in range(NUM_COLS) for slot in range(NUM_RESIDENTS)]


def check_slot_rules(loaded, beats):
    places = [place for beat in beats for place in beat]
    assert places == sorted(loaded, key=lambda place: (place[0], place[2], place[1]))
    sizes = {}
    for beat in beats:
        assert len({(row, slot) for row, _, slot in beat}) == 1
        sizes.setdefault((beat[0][0], beat[0][2]), []).append(len(beat))
    for group in sizes.values():
        count = sum(group)
        assert group == [2] * (count // 2) + [1] * (count % 2)


# EVERY SLOT LOADED

def test_every_slot_leaves_two_to_a_beat_in_forty_beats():
    beats, edges = unload_pace(EVERY_SLOT)
    assert len(beats) == 40 and all(len(beat) == 2 for beat in beats)
    assert len(edges) == len(beats) + 1
    check_slot_rules(EVERY_SLOT, beats)


def test_every_slot_runs_of_eight_with_two_idle_edges():
    _, edges = unload_pace(EVERY_SLOT)
    beat_edges = edges[:-1]
    assert beat_edges[0] == 0
    runs = [beat_edges[index:index + 8] for index in range(0, 40, 8)]
    assert len(runs) == 5
    for run in runs:
        assert run == list(range(run[0], run[0] + 8))
    for before, after in zip(runs, runs[1:]):
        assert after[0] - before[-1] - 1 == 2


def test_every_slot_last_beat_and_batch_end_edges():
    _, edges = unload_pace(EVERY_SLOT)
    assert edges[-2] == 47
    assert edges[-1] == 49


def test_input_order_does_not_matter():
    shuffled = list(EVERY_SLOT)
    random.Random(3).shuffle(shuffled)
    assert unload_pace(shuffled) == unload_pace(EVERY_SLOT)


# ANY LOAD

def test_nothing_loaded():
    assert unload_pace([]) == ([], None)


def test_one_slot_is_one_record_in_lane_0():
    assert unload_pace([(2, 1, 3)]) == ([((2, 1, 3),)], None)


def test_odd_columns_end_on_a_single_record():
    beats, _ = unload_pace([(0, 3, 1), (0, 0, 1), (0, 2, 1), (1, 2, 0)])
    assert beats == [((0, 0, 1), (0, 2, 1)), ((0, 3, 1),), ((1, 2, 0),)]


@pytest.mark.parametrize("seed", range(200))
def test_random_loads_follow_the_slot_rules(seed):
    rng = random.Random(seed)
    loaded = rng.sample(EVERY_SLOT, rng.randrange(len(EVERY_SLOT)))
    beats, edges = unload_pace(loaded)
    assert edges is None
    check_slot_rules(loaded, beats)


def test_beats_carry_the_model_unload_order():
    model = PiaModel()
    rng = random.Random(7)
    loaded = rng.sample(EVERY_SLOT, 37)
    for row, col, slot in loaded:
        model.push(resident_record(row=row, col=col, slot=slot,
                                   tag=1 + row * 20 + slot * 4 + col, type=1))
    model.push(batch_end_record(9))
    unload = model.segments[0][0].unload
    places = [((record >> 122) & 3, (record >> 120) & 3, (record >> 117) & 7)
              for record in unload]
    beats, _ = unload_pace(loaded)
    assert [place for beat in beats for place in beat] == places
