#!/usr/bin/env python3

import argparse
import math
import os
import random
import sys
from pathlib import Path


sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.pia_model import Config, Particle, pair_force  # noqa: E402


def evaluate_pair(atom, resident, config):
    """Return (in_range, [fx, fy, fz]) from the block's reference model."""
    forces, in_range = pair_force(
        Particle(x=atom["xyz"][0], y=atom["xyz"][1], z=atom["xyz"][2], charge=atom["charge"]),
        Particle(x=resident["xyz"][0], y=resident["xyz"][1], z=resident["xyz"][2],
                 charge=resident["charge"]),
        Config(cutoff_sq=config["cutoff_sq"], charge_shift=config["charge_shift"],
               table_shift=config["table_shift"]),
        config["table"])
    return in_range, list(forces)


# STIMULUS

def random_table(rng):
    extremes = [-32768, -32767, -1, 0, 1, 32766, 32767]
    table = []
    for _ in range(32):
        value = rng.choice(extremes) if rng.random() < 0.2 else rng.randint(-32768, 32767)
        slope = rng.choice(extremes) if rng.random() < 0.2 else rng.randint(-32768, 32767)
        table.append((value, slope))
    return table


def random_config(rng, cutoff=None, table_shift=None, charge_shift=None, table=None):
    if cutoff is None:
        cutoff = rng.randint(1, (1 << rng.randint(1, 48)) - 1)
    if table_shift is None:
        # usually scale the cutoff onto the 32 segments, sometimes any shift
        table_shift = max(0, cutoff.bit_length() - 15)
        if rng.random() < 0.3:
            table_shift = rng.randint(0, 63)
    if charge_shift is None:
        charge_shift = rng.randint(0, 31)
    return {
        "cutoff_sq": cutoff,
        "table_shift": table_shift,
        "charge_shift": charge_shift,
        "table": table if table is not None else random_table(rng),
    }


def random_charge(rng):
    if rng.random() < 0.15:
        return rng.choice([-32768, -32767, -1, 0, 1, 32767])
    return rng.randint(-32768, 32767)


def random_atom(rng):
    return {"xyz": [rng.randint(0, (1 << 24) - 1) for _ in range(3)], "charge": random_charge(rng)}


def near_atom(rng, atom, reach):
    xyz = [(c - rng.randint(-reach, reach)) % (1 << 24) for c in atom["xyz"]]
    return {"xyz": xyz, "charge": random_charge(rng)}


def three_squares(target):
    """Return deltas whose squares sum to target, or None."""
    for dx in range(math.isqrt(target), -1, -1):
        rest = target - dx * dx
        for dy in range(min(dx, math.isqrt(rest)), -1, -1):
            dz = math.isqrt(rest - dy * dy)
            if dz * dz + dy * dy == rest:
                return [dx, dy, dz]
    return None


def place_in_segments(rng, first, segments):
    """Return deltas led by first whose r2 falls in one of the table segments."""
    while True:
        deltas = [first, rng.randint(0, 300), rng.randint(0, 300)]
        if (sum(d * d for d in deltas) >> 10) & 31 in segments:
            return deltas


def pair_at(rng, deltas, charges=None):
    atom = random_atom(rng)
    xyz = [(a - d) % (1 << 24) for a, d in zip(atom["xyz"], deltas)]
    if charges is not None:
        atom["charge"] = charges[0]
    charge = charges[1] if charges is not None else random_charge(rng)
    return atom, {"xyz": xyz, "charge": charge}


def build_groups(rng, random_groups, pairs_per_group):
    """Return a list of (config, [(atom, resident), ...])."""
    groups = []
    top = (1 << 24) - 1
    low = -(1 << 23)

    # first pairs after reset outside the cutoff, whose force is zero whatever
    # the registers of the charge path hold from power-up
    config = random_config(rng, cutoff=1)
    groups.append((config, [pair_at(rng, [rng.randint(1, 1 << 20) for _ in range(3)]) for _ in range(12)]))

    # coordinate wrap and extreme deltas with every pair in range
    config = random_config(rng, cutoff=(1 << 48) - 1, table_shift=33, charge_shift=0)
    pairs = []
    for atom_c, res_c in [(0, top), (top, 0), (1 << 23, 0), (0, 1 << 23), (top, 1 << 23)]:
        atom = {"xyz": [atom_c] * 3, "charge": -32768}
        resident = {"xyz": [res_c] * 3, "charge": -32768}
        pairs.append((atom, resident))
    for charges in [(-32768, -32768), (-32768, 32767), (32767, 32767), (-32768, 1), (0, -32768)]:
        pairs.append(pair_at(rng, [low, low, low], charges))
        pairs.append(pair_at(rng, [low, 1 << 22, -1], charges))
    groups.append((config, pairs))

    # charge shift 0 and 31, table shift 0 and 63
    for charge_shift in (0, 31):
        for table_shift in (0, 63):
            config = random_config(rng, cutoff=(1 << 48) - 1, table_shift=table_shift,
                                   charge_shift=charge_shift)
            pairs = [pair_at(rng, [rng.randint(-40, 40) for _ in range(3)]) for _ in range(20)]
            pairs += [pair_at(rng, [rng.randint(low, -low - 1) for _ in range(3)]) for _ in range(20)]
            pairs.append(pair_at(rng, [low, low, low], (-32768, -32768)))
            groups.append((config, pairs))

    # cutoff boundary, r2 equal to the cutoff and one below
    for _ in range(6):
        deltas = [rng.randint(low, -low - 1) >> rng.randint(0, 20) for _ in range(3)]
        r2 = sum(d * d for d in deltas)
        for cutoff in (r2, r2 + 1):
            config = random_config(rng, cutoff=cutoff)
            groups.append((config, [pair_at(rng, deltas) for _ in range(3)]))

    # rounding ties in the interpolation, the charge product, the charge
    # shift and the force; the other segments hold large values so that a
    # wrong rounding reaches the force
    table = [(32767, 0)] * 32
    table[3] = (1, 3)
    table[4] = (1, -3)
    table[5] = (0, 1)
    table[6] = (1, 0)
    table[7] = (-1, 0)
    table[8] = (-32768, 0)
    large = [0, 1, 2] + list(range(8, 32))
    for charge_shift in (0, 1, 4, 13, 31):
        config = random_config(rng, cutoff=1 << 40, table_shift=0, charge_shift=charge_shift,
                               table=table)
        pairs = []
        for segment in (3, 4, 5):
            for frac in (512, 511, 513, 0, 1023):
                deltas = three_squares(segment * 1024 + frac)
                if deltas is not None:
                    pairs.append(pair_at(rng, deltas, (-32768, -32768)))
                    pairs.append(pair_at(rng, deltas))
        for charges in [(1, 1 << 14), (3, 1 << 14), (2, 1 << 14), (-2, 1 << 14), (-1, 1 << 14),
                        (-3, 1 << 14), (5, 1 << 14)]:
            for first in (1, 7, 100, 1000):
                deltas = place_in_segments(rng, first, large)
                pairs.append(pair_at(rng, deltas, charges))
                pairs.append(pair_at(rng, [-d for d in deltas], charges))
        # qq is 1 for the first set of charges and 32768 for the second
        half = 1 << max(charge_shift - 1, 0)
        for charges, scale in (((2, 1 << 14), 1), ((-32768, -32768), 1 << 15)):
            for odd in (1, 3, 5):
                d = half * odd // scale
                if d and d * scale == half * odd and d < (1 << 19):
                    deltas = place_in_segments(rng, d, large)
                    pairs.append(pair_at(rng, deltas, charges))
                    pairs.append(pair_at(rng, [-x for x in deltas], charges))
        for d in (256, 768, 1280, 1792):
            for segment in (6, 7):
                deltas = place_in_segments(rng, d, [segment])
                pairs.append(pair_at(rng, deltas, (2, 1 << 14)))
                pairs.append(pair_at(rng, [-x for x in deltas], (2, 1 << 14)))
        groups.append((config, pairs))

    # random configurations, mostly near pairs so that many are in range
    for _ in range(random_groups):
        config = random_config(rng)
        reach = max(1, min(1 << 23, math.isqrt(config["cutoff_sq"]) * 2 // 3 + 1))
        pairs = []
        for _ in range(pairs_per_group):
            atom = random_atom(rng)
            if rng.random() < 0.7:
                pairs.append((atom, near_atom(rng, atom, reach)))
            else:
                pairs.append((atom, random_atom(rng)))
        groups.append((config, pairs))
    return groups


# OUTPUT

def pack(fields):
    word = 0
    for value, bits in fields:
        word = (word << bits) | (value & ((1 << bits) - 1))
    return word


def write_files(groups, rng, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    config_lines = []
    vector_lines = []
    in_range_count = 0
    for index, (config, pairs) in enumerate(groups):
        table_word = 0
        for segment, (value, slope) in enumerate(config["table"]):
            table_word |= pack([(value, 16), (slope, 16)]) << (32 * segment)
        config_lines.append("%0272x" % pack([
            (config["cutoff_sq"], 48), (config["table_shift"], 8), (config["charge_shift"], 8),
            (table_word, 1024)]))
        for atom, resident in pairs:
            in_range, forces = evaluate_pair(atom, resident, config)
            in_range_count += in_range
            gap = 0 if rng.random() < 0.75 else rng.randint(1, 3)
            vector_lines.append("%080x" % pack([
                (0, 8), (index, 8), (gap, 8), (rng.randint(0, 7), 8),
                (rng.randint(0, 1), 4), (rng.randint(0, 1), 4), (int(in_range), 8),
                (atom["xyz"][0], 24), (atom["xyz"][1], 24), (atom["xyz"][2], 24),
                (atom["charge"], 16),
                (resident["xyz"][0], 24), (resident["xyz"][1], 24), (resident["xyz"][2], 24),
                (resident["charge"], 16),
                (forces[0], 32), (forces[1], 32), (forces[2], 32)]))
    vector_lines.append("%080x" % (0xFF << 312))
    with open(os.path.join(out_dir, "configs.hex"), "w") as handle:
        handle.write("\n".join(config_lines) + "\n")
    with open(os.path.join(out_dir, "vectors.hex"), "w") as handle:
        handle.write("\n".join(vector_lines) + "\n")
    return len(vector_lines) - 1, in_range_count


def main():
    parser = argparse.ArgumentParser(description="Write pair pipeline test vectors.")
    parser.add_argument("--out", default="build/pipe")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=40)
    parser.add_argument("--pairs", type=int, default=100)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    groups = build_groups(rng, args.groups, args.pairs)
    if len(groups) > 255:
        parser.error("too many configurations for the testbench")
    count, in_range = write_files(groups, rng, args.out)
    print("%d vectors, %d in range, %d configurations in %s" % (count, in_range, len(groups), args.out))


if __name__ == "__main__":
    main()
