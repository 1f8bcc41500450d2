import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.pia_model import (  # noqa: E402
    RESET, Config, Particle, PiaModel, atom_record, batch_end_record,
    config_record, force_record, pair_force, pair_matches, resident_record, rhe,
    run_stream, table_record, wrap)

FLAT_TABLE = [(100, 0)] * 32
WIDE = Config(cutoff_sq=(1 << 48) - 1, charge_shift=0, table_shift=33, window=127)


def unit_charges():
    # qa * qb = 2**15 gives qq = 1, so h equals the delta
    return dict(charge=2), dict(charge=16384)


# ROUNDING

@pytest.mark.parametrize("value, shift, expected", [
    (0, 0, 0), (-7, 0, -7), (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0),
    (-3, 1, -2), (-5, 1, -2), (512, 10, 0), (1536, 10, 2), (2560, 10, 2),
    (-512, 10, 0), (-1536, 10, -2), (513, 10, 1), (511, 10, 0),
    (-513, 10, -1), (-511, 10, 0), (1 << 30, 15, 1 << 15),
    (-(1 << 30) + (1 << 15), 15, -32767), (1 << 30, 31, 0),
    ((1 << 30) + 1, 31, 1), (3 << 30, 31, 2),
])
def test_rhe(value, shift, expected):
    assert rhe(value, shift) == expected


def test_wrap():
    assert wrap((1 << 24) - 1, 24) == -1
    assert wrap(1 << 23, 24) == -(1 << 23)
    assert wrap((1 << 23) - 1, 24) == (1 << 23) - 1
    assert wrap(1 << 31, 32) == -(1 << 31)
    assert wrap(-(1 << 31) - 1, 32) == (1 << 31) - 1


# PAIR ARITHMETIC

def test_delta_wraps_at_box_edge():
    qa, qb = unit_charges()
    atom = Particle(x=0, **qa)
    resident = Particle(x=(1 << 24) - 1, **qb)
    (fx, fy, fz), in_range = pair_force(atom, resident, WIDE, FLAT_TABLE)
    assert in_range
    assert fx == rhe(100 * 1, 9) and fy == 0 and fz == 0
    (fx, _, _), _ = pair_force(resident, atom, WIDE, FLAT_TABLE)
    assert fx == rhe(100 * -1, 9)


def test_most_negative_delta():
    qa, qb = unit_charges()
    atom = Particle(x=0, y=0, z=0, **qa)
    resident = Particle(x=1 << 23, y=1 << 23, z=1 << 23, **qb)
    config = Config(cutoff_sq=(1 << 48) - 1, charge_shift=0, table_shift=47,
                    window=127)
    (fx, fy, fz), in_range = pair_force(atom, resident, config, FLAT_TABLE)
    assert in_range
    assert fx == fy == fz == rhe(100 * -(1 << 23), 9)


def test_cutoff_is_strict():
    qa, qb = unit_charges()
    atom = Particle(x=3, y=4, z=12, **qa)
    resident = Particle(**qb)
    r2 = 9 + 16 + 144
    equal = Config(cutoff_sq=r2, charge_shift=0, table_shift=0, window=127)
    above = Config(cutoff_sq=r2 + 1, charge_shift=0, table_shift=0, window=127)
    assert pair_force(atom, resident, equal, FLAT_TABLE) == ((0, 0, 0), False)
    force, in_range = pair_force(atom, resident, above, FLAT_TABLE)
    assert in_range and force != (0, 0, 0)


def test_interpolation_ties_to_even():
    # r2 = 512 with table_shift 0 gives segment 0 and frac 512
    qa, qb = unit_charges()
    atom = Particle(x=16, y=16, **qa)
    resident = Particle(**qb)
    config = Config(cutoff_sq=1 << 20, charge_shift=0, table_shift=0, window=127)
    for slope, g in ((1, 0), (3, 2), (-1, 0), (-3, -2)):
        table = [(0, slope)] + [(0, 0)] * 31
        (fx, _, _), _ = pair_force(atom, resident, config, table)
        assert fx == rhe(g * 16, 9)


def test_force_ties_to_even():
    qa, qb = unit_charges()
    atom = Particle(x=256, y=(-256) % (1 << 24), z=768, **qa)
    resident = Particle(**qb)
    config = Config(cutoff_sq=1 << 30, charge_shift=0, table_shift=20, window=127)
    table = [(3, 0)] * 32
    assert pair_force(atom, resident, config, table)[0] == (2, -2, 4)


def test_charge_product_extremes():
    atom = Particle(x=1 << 10, charge=-32768)
    resident = Particle(charge=-32768)
    config = Config(cutoff_sq=(1 << 48) - 1, charge_shift=0, table_shift=33,
                    window=127)
    # qq = 2**15 needs the seventeenth bit, and h = 2**25 wraps to zero
    assert pair_force(atom, resident, config, FLAT_TABLE)[0][0] == 0
    config.charge_shift = 3
    (fx, _, _), _ = pair_force(atom, resident, config, FLAT_TABLE)
    assert fx == rhe(100 * (1 << 22), 9)


def test_charge_shift_wraps_delta():
    atom = Particle(x=(1 << 23) - 1, charge=32767)
    resident = Particle(charge=32767)
    config = Config(cutoff_sq=(1 << 48) - 1, charge_shift=0, table_shift=33,
                    window=127)
    qq = rhe(32767 * 32767, 15)
    h = wrap(qq * ((1 << 23) - 1), 24)
    assert pair_force(atom, resident, config, FLAT_TABLE)[0][0] == rhe(100 * h, 9)


def test_table_index_wraps():
    qa, qb = unit_charges()
    atom = Particle(x=1 << 8, **qa)
    resident = Particle(**qb)
    config = Config(cutoff_sq=(1 << 48) - 1, charge_shift=0, table_shift=1,
                    window=127)
    # u = 2**15 drops its top bit: segment 0, frac 0
    table = [(7, 0)] + [(1000, 0)] * 31
    assert pair_force(atom, resident, config, table)[0][0] == rhe(7 * 256, 9)
    config.table_shift = 63
    assert pair_force(atom, resident, config, table)[0][0] == rhe(7 * 256, 9)


def test_record_arguments():
    atom = atom_record(row=1, tag=5, charge=-3, type=1, x=70000, y=2, z=3)
    resident = resident_record(row=1, col=2, slot=3, tag=6, charge=9, type=2,
                               x=1, y=2, z=3)
    config = config_record((1 << 48) - 1, 4, 33, 127)
    table = [(i * 100, -i) for i in range(32)]
    assert (pair_force(atom, resident, config, table)
            == pair_force(Particle.decode(atom), Particle.decode(resident),
                          Config.decode(config), table))


# MATCH

@pytest.mark.parametrize("window, delta, passes", [
    (5, 5 * 65536 + 65535, True), (5, 6 * 65536, False),
    (5, -6 * 65536, True), (5, -6 * 65536 - 1, False),
    (0, 65535, True), (0, -65536, True), (0, -65537, False), (0, 65536, False),
    (-1, 0, False), (-128, 0, False), (127, -(1 << 23), True),
])
def test_window_edges(window, delta, passes):
    atom = Particle(type=1, tag=1, x=delta % (1 << 24))
    resident = Particle(type=1, tag=2)
    assert pair_matches(atom, resident, window) == passes


def test_type_zero_and_equal_tag_never_match():
    assert not pair_matches(Particle(type=0, tag=1), Particle(type=1, tag=2), 127)
    assert not pair_matches(Particle(type=1, tag=1), Particle(type=0, tag=2), 127)
    assert not pair_matches(Particle(type=1, tag=3), Particle(type=1, tag=3), 127)


# BLOCK

def loaded_model(window=127):
    model = PiaModel()
    for segment in range(32):
        model.push(table_record(segment, 1000 + segment, -segment))
    model.push(config_record((1 << 48) - 1, 8, 33, window))
    return model


def test_atom_sum_wraps_at_32_bits():
    model = loaded_model()
    for segment in range(32):
        model.push(table_record(segment, 32767, 32767))
    model.push(config_record((1 << 48) - 1, 15, 31, 127))
    for col in range(4):
        for slot in range(4):
            model.push(resident_record(row=2, col=col, slot=slot, tag=10 + 4 * col + slot,
                                       charge=-32768, type=1))
    model.push(atom_record(row=2, tag=1, charge=-32768, type=1, x=(1 << 23) - 1))
    record, pairs = model.batch.atom_forces[2][0]
    assert pairs == 16
    single = pair_force(Particle(charge=-32768, x=(1 << 23) - 1),
                        Particle(charge=-32768), Config.decode(
                            config_record((1 << 48) - 1, 15, 31, 127)),
                        [(32767, 32767)] * 32)[0][0]
    assert single * 16 >= 1 << 31
    assert wrap(record >> 64, 32) == wrap(16 * single, 32)


def test_unload_order_and_clearing():
    model = loaded_model()
    places = [(1, 3, 0), (0, 2, 1), (1, 0, 0), (0, 1, 1), (0, 3, 0)]
    for index, (row, col, slot) in enumerate(places):
        model.push(resident_record(row=row, col=col, slot=slot, tag=100 + index,
                                   type=1, charge=1000, x=index))
    model.push(atom_record(row=0, tag=1, type=1, charge=1000, x=5000))
    model.push(batch_end_record(0xBEEF))
    batch = model.segments[0][0]
    order = [((r >> 122) & 3, (r >> 117) & 7, (r >> 120) & 3) for r in batch.unload]
    assert order == [(0, 0, 3), (0, 1, 1), (0, 1, 2), (1, 0, 0), (1, 0, 3)]
    assert batch.batch_end == batch_end_record(0xBEEF)
    # row 0 residents were hit, row 1 residents were not
    assert any(r & ((1 << 96) - 1) for r in batch.unload[:3])
    assert not any(r & ((1 << 96) - 1) for r in batch.unload[3:])
    # a second unload finds cleared accumulators and the same slots
    model.push(batch_end_record(2))
    second = model.segments[0][1]
    assert [r >> 96 for r in second.unload] == [r >> 96 for r in batch.unload]
    assert not any(r & ((1 << 96) - 1) for r in second.unload)


def test_resident_slot_beyond_four_is_discarded():
    model = loaded_model()
    model.push(resident_record(row=0, col=0, slot=1, tag=7, type=1, charge=5))
    model.push(resident_record(row=0, col=0, slot=5, tag=8, type=1, charge=5))
    model.push(resident_record(row=0, col=1, slot=6, tag=9, type=1, charge=5))
    model.push(batch_end_record(1))
    unload = model.segments[0][0].unload
    assert len(unload) == 1 and (unload[0] >> 96) & 0xFFFF == 7


def test_records_apply_in_stream_order():
    model = loaded_model()
    model.push(resident_record(row=3, col=0, slot=0, tag=7, type=1, charge=3000))
    model.push(atom_record(row=3, tag=1, type=1, charge=3000, x=4096))
    model.push(config_record((1 << 48) - 1, 8, 33, -1))
    model.push(atom_record(row=3, tag=2, type=1, charge=3000, x=4096))
    model.push(config_record((1 << 48) - 1, 8, 33, 127))
    model.push(resident_record(row=3, col=0, slot=0, tag=8, type=1, charge=3000))
    model.push(atom_record(row=3, tag=3, type=1, charge=3000, x=4096))
    forces = [(r & ((1 << 96) - 1), pairs) for r, pairs in model.batch.atom_forces[3]]
    assert forces[0][1] == 1 and forces[0][0] != 0
    assert forces[1] == (0, 0)
    assert forces[2] == forces[0]


def test_reset_clears_valid_bits_and_window():
    model = loaded_model()
    model.push(resident_record(row=0, col=0, slot=0, tag=7, type=1, charge=3000))
    model.reset()
    model.push(resident_record(row=0, col=1, slot=0, tag=8, type=1, charge=3000))
    model.push(atom_record(row=0, tag=1, type=1, charge=3000, x=4096))
    model.push(batch_end_record(3))
    batch = model.segments[1][0]
    assert batch.atom_forces[0] == [(force_record(1, 0, 0, 0, 1, (0, 0, 0)), 0)]
    assert len(batch.unload) == 1 and (batch.unload[0] >> 96) & 0xFFFF == 8


def test_undefined_table_after_reset_is_refused():
    model = loaded_model()
    model.reset()
    model.push(config_record((1 << 48) - 1, 8, 33, 127))
    model.push(resident_record(row=0, col=0, slot=0, tag=7, type=1, charge=3000))
    with pytest.raises(ValueError):
        model.push(atom_record(row=0, tag=1, type=1, charge=3000, x=4096))


def test_stream_with_reset_events():
    model = run_stream([config_record((1 << 48) - 1, 8, 33, 127), RESET,
                        atom_record(row=1, tag=4, type=1), batch_end_record(9)])
    assert len(model.segments) == 2
    assert model.segments[1][0].atom_forces[1] == [(force_record(1, 1, 0, 0, 4, (0, 0, 0)), 0)]
    assert model.segments[1][0].batch_end == batch_end_record(9)
