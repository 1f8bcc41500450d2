#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.gen_cases import Case, row_centers  # noqa: E402
from model.pia_model import (  # noqa: E402
    NUM_COLS, NUM_RESIDENTS, NUM_ROWS, Particle, config_record, pair_force)

# Offers the ATOM in data so that it is taken at edge k + arg, where k is the
# egress edge of the latest BATCH_END record.
OP_TIMED = 0x10

SPREAD = 1 << 15
ALL_PAIRS = NUM_COLS * NUM_RESIDENTS


def wide_config(window):
    # Deltas stay within 2 * SPREAD on each axis, so r2 is below 12 * SPREAD**2
    # and a cutoff of 16 * SPREAD**2 keeps every pair in range.
    cutoff_sq = 16 * SPREAD * SPREAD
    return config_record(cutoff_sq, 12, cutoff_sq.bit_length() - 15, window)


def load(case, centers):
    case.records(case.table())
    case.record(wide_config(127))
    case.records(case.residents(centers, SPREAD))


def atom(case, centers, row, type_=None):
    record = case.atom(row, *case.near(centers[row], SPREAD), type_=type_)
    particle = Particle.decode(record)
    for col in range(NUM_COLS):
        for slot in case.model.slots[row][col]:
            assert slot.valid
            assert pair_force(particle, slot.particle, case.model.config, case.model.table)[1]
    return record


def batch(case, centers, count):
    for index in range(count):
        case.record(atom(case, centers, index % NUM_ROWS))
    case.record(case.batch_end())
    case.flush()


def power_up():
    case = Case("power_up", 201)
    centers = row_centers(case.rng)
    load(case, centers)
    batch(case, centers, 8)
    for row in case.model.segments[-1][-2].atom_forces:
        assert all(pairs == ALL_PAIRS for _, pairs in row)
    case.end()
    return case


def latency():
    case = Case("latency_after_unload", 202)
    centers = row_centers(case.rng)
    load(case, centers)
    case.drain()

    def timed(offset, row, type_=None, pairs=ALL_PAIRS):
        batch(case, centers, 8)
        record = atom(case, centers, row, type_)
        case.model.push(record)
        assert case.model.batch.atom_forces[row][-1][1] == pairs
        case.op(OP_TIMED, offset, record)
        case.drain()

    for offset, row in ((1, 0), (2, 1), (3, 2)):
        timed(offset, row)
    for offset, row in ((1, 3), (2, 0)):
        timed(offset, row, type_=0, pairs=0)

    case.record(wide_config(-1))
    case.drain()
    for offset, row in ((1, 1), (2, 2), (3, 3)):
        timed(offset, row, pairs=0)

    # Unloads the last atom's pairs, which its window keeps at zero.
    case.beat(case.batch_end())
    case.drain()
    case.end()
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the case files of the directed top test.")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for make in (power_up, latency):
        case = make()
        stim, exp = case.write(args.out)
        print(f"{case.name}: {stim} ops, {exp} expected records")


if __name__ == "__main__":
    main()
