import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import pia_model  # noqa: E402
from model.pia_model import (  # noqa: E402
    PiaModel, atom_record, batch_end_record, config_record, resident_record,
    table_record)

BOX = 1 << 24
UNIT = 1 << 16
ROWS, COLS, SLOTS = 4, 4, 5
SEEDS = range(60)


# REFERENCE
# Steps 1 to 10 of the pair arithmetic, written apart from the model, summed
# over every pair inside the cutoff. No window is applied anywhere here.

def signed(value, bits):
    value %= 1 << bits
    return value - (1 << bits) if value >> (bits - 1) else value


def nearest_even(value, shift):
    quotient, remainder = divmod(value, 1 << shift)
    if 2 * remainder > 1 << shift or (2 * remainder == 1 << shift and quotient % 2):
        quotient += 1
    return quotient


def deltas_of(atom, resident):
    return [signed(a - b, 24) for a, b in zip(atom["position"], resident["position"])]


def reference_pair(scene, atom, resident):
    deltas = deltas_of(atom, resident)
    r2 = sum(d * d for d in deltas)
    if r2 >= scene.cutoff_sq:
        return (0, 0, 0)
    index = r2 >> scene.table_shift
    value, slope = scene.table[(index >> 10) % 32]
    g = value + nearest_even(slope * (index % 1024), 10)
    qq = nearest_even(atom["charge"] * resident["charge"], 15)
    return tuple(nearest_even(g * signed(nearest_even(qq * d, scene.charge_shift), 24), 9)
                 for d in deltas)


def interacts(atom, resident):
    return atom["type"] and resident["type"] and atom["tag"] != resident["tag"]


def reference_forces(scene):
    """Per row the atom forces in order, and the accumulator of every slot."""
    atom_forces = [[] for _ in range(ROWS)]
    accumulators = {place: [0, 0, 0] for place in scene.residents}
    for atom in scene.atoms:
        total = [0, 0, 0]
        for place, resident in scene.residents.items():
            if place[0] != atom["row"] or not interacts(atom, resident):
                continue
            force = reference_pair(scene, atom, resident)
            for axis in range(3):
                total[axis] = signed(total[axis] + force[axis], 32)
                accumulators[place][axis] = signed(accumulators[place][axis] - force[axis], 32)
        atom_forces[atom["row"]].append(tuple(total))
    return atom_forces, {place: tuple(acc) for place, acc in accumulators.items()}


def top_byte(delta):
    return signed(delta, 24) >> 16


def lost_pairs(scene, passes):
    """Interacting pairs inside the cutoff that the filter `passes` turns away."""
    lost = []
    for atom in scene.atoms:
        for place, resident in scene.residents.items():
            if place[0] != atom["row"] or not interacts(atom, resident):
                continue
            deltas = deltas_of(atom, resident)
            if sum(d * d for d in deltas) >= scene.cutoff_sq:
                continue
            if not all(passes(top_byte(d), scene.window) for d in deltas):
                lost.append((atom["tag"], place))
    return lost


def asymmetric(high, window):
    return ~window <= high <= window


def symmetric(high, window):
    return -window <= high <= window


# SCENES

class Scene:
    """One batch with a cutoff, the least window for it, residents and atoms.

    Atoms sit at deltas near -R, +R and in the band where the top byte is
    ~L, and some row clusters straddle the wrap at 2**24.
    """

    def __init__(self, seed, radius=None):
        rng = random.Random(seed)
        if radius is None:
            radius = rng.choice([rng.randint(1, UNIT - 1),
                                 rng.randint(UNIT, (1 << 23) - 1),
                                 rng.randint(1, 126) * UNIT
                                 + rng.choice([0, 1, UNIT // 2, UNIT - 1]),
                                 0x0A8000])
        self.radius = radius
        self.cutoff_sq = radius * radius + rng.randint(0, 2 * radius)
        self.window = math.isqrt(self.cutoff_sq) // UNIT
        assert self.window <= 127
        self.table_shift = max(0, self.cutoff_sq.bit_length() - 15)
        self.charge_shift = rng.randint(0, 20)
        self.table = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                      for _ in range(32)]

        tags = iter(rng.sample(range(1, 1 << 16), 400))
        self.residents = {}
        centers = []
        for row in range(ROWS):
            center = [rng.randrange(BOX) for _ in range(3)]
            if rng.random() < 0.5:
                center[rng.randrange(3)] = rng.choice([0, BOX - 1, radius // 3, BOX - radius // 3])
            centers.append(center)
            for col in range(COLS):
                for slot in range(SLOTS):
                    if rng.random() < 0.2:
                        continue
                    self.residents[(row, col, slot)] = dict(
                        tag=next(tags), charge=rng.randint(-32768, 32767),
                        type=0 if rng.random() < 0.1 else rng.randint(1, 255),
                        position=[(c + rng.randint(-radius, radius)) % BOX for c in center])

        self.atoms = []
        for _ in range(48):
            row = rng.randrange(ROWS)
            mates = [r for place, r in self.residents.items() if place[0] == row]
            anchor = rng.choice(mates)["position"] if mates else centers[row]
            delta = [rng.randint(-radius // 3, radius // 3) for _ in range(3)]
            delta[rng.randrange(3)] = self.edge_delta(rng)
            tag = next(tags)
            if mates and rng.random() < 0.05:
                tag = rng.choice(mates)["tag"]
            self.atoms.append(dict(
                row=row, tag=tag, charge=rng.randint(-32768, 32767),
                type=0 if rng.random() < 0.05 else rng.randint(1, 255),
                position=[(a + d) % BOX for a, d in zip(anchor, delta)]))

    def edge_delta(self, rng):
        radius, window = self.radius, self.window
        choice = rng.randrange(5)
        if choice == 0:
            return rng.randint(-radius, radius)
        if choice == 1:
            return -radius + rng.randint(-2, 2)
        if choice == 2:
            return radius + rng.randint(-2, 2)
        # Top byte ~L: from -(L + 1) * 2**16 up to -L * 2**16 - 1, within -R.
        high = -window * UNIT - 1
        return rng.randint(min(high, max(-(window + 1) * UNIT, -radius)), high)

    def records(self):
        stream = [table_record(segment, value, slope)
                  for segment, (value, slope) in enumerate(self.table)]
        stream.append(config_record(self.cutoff_sq, self.charge_shift,
                                    self.table_shift, self.window))
        for (row, col, slot), resident in self.residents.items():
            x, y, z = resident["position"]
            stream.append(resident_record(row=row, col=col, slot=slot, tag=resident["tag"],
                                          charge=resident["charge"], type=resident["type"],
                                          x=x, y=y, z=z))
        for atom in self.atoms:
            x, y, z = atom["position"]
            stream.append(atom_record(row=atom["row"], tag=atom["tag"], charge=atom["charge"],
                                      type=atom["type"], x=x, y=y, z=z))
        stream.append(batch_end_record(1))
        return stream


def forces_of(record):
    return tuple(signed(record >> shift, 32) for shift in (64, 32, 0))


def model_mismatches(scene):
    """Atoms and slots whose model force differs from the reference."""
    model = PiaModel()
    for record in scene.records():
        model.push(record)
    batch = model.segments[0][0]
    atom_forces, accumulators = reference_forces(scene)
    wrong = []
    for row in range(ROWS):
        seen = [forces_of(record) for record, _ in batch.atom_forces[row]]
        wrong += [("atom", row, index) for index, (a, b)
                  in enumerate(zip(seen, atom_forces[row])) if a != b]
        assert len(seen) == len(atom_forces[row])
    unloaded = {((r >> 122) & 3, (r >> 120) & 3, (r >> 117) & 7): forces_of(r)
                for r in batch.unload}
    assert unloaded.keys() == accumulators.keys()
    wrong += [("slot",) + place for place, acc in accumulators.items()
              if unloaded[place] != acc]
    return wrong


# TESTS

@pytest.mark.parametrize("seed", SEEDS)
def test_least_window_keeps_every_pair_within_the_cutoff(seed):
    scene = Scene(seed)
    assert not lost_pairs(scene, asymmetric)
    assert not model_mismatches(scene)


def test_scenes_reach_the_low_band():
    # Pairs inside the cutoff whose top byte is ~L on some axis are what the
    # asymmetric bound is for; the scenes must hold many of them.
    scenes = [Scene(seed) for seed in SEEDS]
    assert sum(len(lost_pairs(scene, symmetric)) for scene in scenes) > 100
    assert sum(1 for scene in scenes if scene.window == 0) >= 5


def test_interface_example():
    # R = 0x0A8000 gives L = 10, and a delta of -0x0A4000 has top byte -11.
    scene = Scene(7, radius=0x0A8000)
    assert scene.window == 10 and top_byte(-0x0A4000) == -11
    assert top_byte(0x0A4000) == 10
    assert asymmetric(-11, 10) and not symmetric(-11, 10)
    resident = dict(tag=2, charge=-25000, type=1, position=[0x123456, 0x345678, 0x56789A])
    position = list(resident["position"])
    position[1] -= 0x0A4000
    scene.residents = {(0, 0, 0): resident}
    scene.atoms = [dict(row=0, tag=1, charge=20000, type=1, position=position)]
    force = reference_forces(scene)[0][0][0]
    assert force[1] != 0 and force[0] == force[2] == 0
    assert lost_pairs(scene, symmetric) and not lost_pairs(scene, asymmetric)
    assert not model_mismatches(scene)


def test_symmetric_window_would_lose_pairs(monkeypatch):
    # The same comparison against a model whose filter is -L <= h <= L.
    def symmetric_passes(delta, window):
        return symmetric(signed(delta >> 16, 8), window)

    monkeypatch.setattr(pia_model, "window_passes", symmetric_passes)
    failing = [seed for seed in SEEDS if model_mismatches(Scene(seed))]
    assert len(failing) > len(SEEDS) // 2
