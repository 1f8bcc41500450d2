from dataclasses import dataclass, field

NUM_ROWS = 4
NUM_COLS = 4
NUM_RESIDENTS = 5
NUM_SEGMENTS = 32

KIND_ATOM = 1
KIND_RESIDENT = 2
KIND_TABLE = 3
KIND_CONFIG = 4
KIND_BATCH_END = 5

KIND_ATOM_FORCE = 1
KIND_RESIDENT_FORCE = 2


# ARITHMETIC

def wrap(value, bits):
    """Low `bits` bits of value as a signed number."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rhe(value, shift):
    """value / 2**shift rounded to the nearest integer, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def window_passes(delta, window):
    """Filter of one axis: top byte of the wrapped delta against L."""
    high = wrap(delta >> 16, 8)
    return ~window <= high <= window


# RECORDS

@dataclass
class Particle:
    """Fields of an ATOM or RESIDENT record."""
    row: int = 0
    col: int = 0
    slot: int = 0
    tag: int = 0
    charge: int = 0
    type: int = 0
    x: int = 0
    y: int = 0
    z: int = 0

    @classmethod
    def decode(cls, record):
        return cls(row=(record >> 122) & 3,
                   col=(record >> 120) & 3,
                   slot=(record >> 117) & 7,
                   tag=(record >> 96) & 0xFFFF,
                   charge=wrap(record >> 80, 16),
                   type=(record >> 72) & 0xFF,
                   x=(record >> 48) & 0xFFFFFF,
                   y=(record >> 24) & 0xFFFFFF,
                   z=record & 0xFFFFFF)

    def encode(self, kind):
        return ((kind << 124) | (self.row << 122) | (self.col << 120)
                | (self.slot << 117) | (self.tag << 96)
                | ((self.charge & 0xFFFF) << 80) | (self.type << 72)
                | (self.x << 48) | (self.y << 24) | self.z)


@dataclass
class Config:
    cutoff_sq: int = 0
    charge_shift: int = 0
    table_shift: int = 0
    window: int = -1

    @classmethod
    def decode(cls, record):
        return cls(cutoff_sq=(record >> 32) & ((1 << 48) - 1),
                   charge_shift=(record >> 16) & 0x1F,
                   table_shift=(record >> 8) & 0x3F,
                   window=wrap(record, 8))

    def encode(self):
        return ((KIND_CONFIG << 124) | (self.cutoff_sq << 32)
                | (self.charge_shift << 16) | (self.table_shift << 8)
                | (self.window & 0xFF))


def atom_record(**fields):
    return Particle(**fields).encode(KIND_ATOM)


def resident_record(**fields):
    return Particle(**fields).encode(KIND_RESIDENT)


def table_record(segment, value, slope):
    return ((KIND_TABLE << 124) | (segment << 32) | ((value & 0xFFFF) << 16)
            | (slope & 0xFFFF))


def config_record(cutoff_sq, charge_shift, table_shift, window):
    return Config(cutoff_sq, charge_shift, table_shift, window).encode()


def batch_end_record(tag):
    return (KIND_BATCH_END << 124) | (tag << 96)


def force_record(kind, row, col, slot, tag, force):
    fx, fy, fz = (f & 0xFFFFFFFF for f in force)
    return ((kind << 124) | (row << 122) | (col << 120) | (slot << 117)
            | (tag << 96) | (fx << 64) | (fy << 32) | fz)


def record_kind(record):
    return (record >> 124) & 0xF


# PAIR

def pair_force(atom, resident, config, table):
    """Force of one matched pair, steps 1 to 10 of the arithmetic table.

    atom, resident: Particle, or a 128-bit ATOM/RESIDENT record (int).
    config: Config, or a 128-bit CONFIG record; only cutoff_sq,
        table_shift and charge_shift are used.
    table: 32 (value, slope) pairs of signed 16-bit ints.
    Returns ((fx, fy, fz), in_range): the signed 32-bit force on the atom
    (the resident takes its negation) and the cutoff compare of step 3.
    The match conditions (valid, types, tags, window) are not checked here.
    """
    if isinstance(atom, int):
        atom = Particle.decode(atom)
    if isinstance(resident, int):
        resident = Particle.decode(resident)
    if isinstance(config, int):
        config = Config.decode(config)

    deltas = [wrap(atom.x - resident.x, 24),
              wrap(atom.y - resident.y, 24),
              wrap(atom.z - resident.z, 24)]
    r2 = sum(d * d for d in deltas)
    assert r2 < 1 << 48
    in_range = r2 < config.cutoff_sq
    if not in_range:
        return (0, 0, 0), False

    index = r2 >> config.table_shift
    segment = (index >> 10) & 0x1F
    frac = index & 0x3FF
    value, slope = table[segment]
    if value is None or slope is None:
        raise ValueError(f"table segment {segment} used while undefined")
    product = slope * frac
    g = value + rhe(product, 10)
    assert -(1 << 16) <= g < 1 << 16

    qq = rhe(atom.charge * resident.charge, 15)
    assert -(1 << 16) <= qq < 1 << 16
    force = []
    for d in deltas:
        h = wrap(rhe(qq * d, config.charge_shift), 24)
        f = rhe(g * h, 9)
        assert -(1 << 31) <= f < 1 << 31
        force.append(f)
    return tuple(force), True


def pair_matches(atom, resident, window):
    """Match of a streaming atom against one loaded slot."""
    if atom.type == 0 or resident.type == 0 or atom.tag == resident.tag:
        return False
    return all(window_passes(wrap(a - b, 24), window)
               for a, b in ((atom.x, resident.x), (atom.y, resident.y),
                            (atom.z, resident.z)))


# BLOCK

RESET = None  # reset event in a record stream

@dataclass
class Slot:
    particle: Particle = None
    valid: bool = False
    acc: list = field(default_factory=lambda: [0, 0, 0])


@dataclass
class Batch:
    """Egress records of one batch in one segment."""
    atom_forces: list = field(default_factory=lambda: [[] for _ in range(NUM_ROWS)])
    unload: list = field(default_factory=list)
    batch_end: int = None

    def closed(self):
        return self.batch_end is not None


class PiaModel:
    """Record-level model of pia_top.

    Feed ingress records in transfer order with push(); reset() marks a
    reset between segments. segments holds, per segment, the list of Batch
    objects: per row the ATOM_FORCE records as (record, matched_pairs), the
    RESIDENT_FORCE records in unload order and the BATCH_END record.
    """

    def __init__(self):
        self.slots = [[[Slot() for _ in range(NUM_RESIDENTS)]
                       for _ in range(NUM_COLS)] for _ in range(NUM_ROWS)]
        self.table = [(None, None)] * NUM_SEGMENTS
        self.config = Config(cutoff_sq=None, charge_shift=None,
                             table_shift=None, window=-1)
        self.segments = [[Batch()]]

    def reset(self):
        # Contents without a reset value are kept by the block but may not
        # be relied on, so the model forgets them.
        for row in self.slots:
            for tile in row:
                for slot in tile:
                    slot.valid = False
                    slot.particle = None
                    slot.acc = [None, None, None]
        self.table = [(None, None)] * NUM_SEGMENTS
        self.config = Config(cutoff_sq=None, charge_shift=None,
                             table_shift=None, window=-1)
        self.segments.append([Batch()])

    @property
    def batch(self):
        return self.segments[-1][-1]

    def push(self, record):
        kind = record_kind(record)
        if kind == KIND_ATOM:
            self._atom(Particle.decode(record))
        elif kind == KIND_RESIDENT:
            resident = Particle.decode(record)
            if resident.slot < NUM_RESIDENTS:
                slot = self.slots[resident.row][resident.col][resident.slot]
                slot.particle = resident
                slot.valid = True
                slot.acc = [0, 0, 0]
        elif kind == KIND_TABLE:
            segment = (record >> 32) & 0x1F
            self.table[segment] = (wrap(record >> 16, 16), wrap(record, 16))
        elif kind == KIND_CONFIG:
            self.config = Config.decode(record)
        elif kind == KIND_BATCH_END:
            self._batch_end((record >> 96) & 0xFFFF)

    def _atom(self, atom):
        total = [0, 0, 0]
        pairs = 0
        for col in range(NUM_COLS):
            for slot in self.slots[atom.row][col]:
                if not slot.valid or not pair_matches(atom, slot.particle,
                                                      self.config.window):
                    continue
                pairs += 1
                force, _ = pair_force(atom, slot.particle, self.config,
                                      self.table)
                for axis in range(3):
                    total[axis] = wrap(total[axis] + force[axis], 32)
                    slot.acc[axis] = wrap(slot.acc[axis] - force[axis], 32)
        record = force_record(KIND_ATOM_FORCE, atom.row, 0, 0, atom.tag, total)
        self.batch.atom_forces[atom.row].append((record, pairs))

    def _batch_end(self, tag):
        batch = self.batch
        for row in range(NUM_ROWS):
            for slot_index in range(NUM_RESIDENTS):
                for col in range(NUM_COLS):
                    slot = self.slots[row][col][slot_index]
                    if not slot.valid:
                        continue
                    batch.unload.append(force_record(
                        KIND_RESIDENT_FORCE, row, col, slot_index,
                        slot.particle.tag, slot.acc))
                    slot.acc = [0, 0, 0]
        batch.batch_end = (KIND_BATCH_END << 124) | (tag << 96)
        self.segments[-1].append(Batch())


# UNLOAD PACE

UNLOAD_RUN_BEATS = 8     # beats on consecutive edges when every slot is loaded
UNLOAD_RUN_GAP = 2       # edges without a beat between two runs
BATCH_END_GAP = 2        # edges from the last RESIDENT_FORCE beat to BATCH_END


def unload_pace(loaded):
    """Egress beats of an unload with egress_ready held high.

    loaded: the loaded slots as (row, col, slot) triples, in any order.
    Returns (beats, edges). Each beat is a tuple of one or two (row, col,
    slot) triples, lane 0 first, in unload order. When every slot of every
    tile is loaded, edges holds the transfer edge of each beat and then of
    the BATCH_END record, counted from the first beat; otherwise it is None.
    """
    loaded = set(loaded)
    beats = []
    for row in range(NUM_ROWS):
        for slot in range(NUM_RESIDENTS):
            places = [(row, col, slot) for col in range(NUM_COLS)
                      if (row, col, slot) in loaded]
            beats += [tuple(places[index:index + 2])
                      for index in range(0, len(places), 2)]
    if len(loaded) < NUM_ROWS * NUM_COLS * NUM_RESIDENTS:
        return beats, None
    edges = [index + index // UNLOAD_RUN_BEATS * UNLOAD_RUN_GAP
             for index in range(len(beats))]
    edges.append(edges[-1] + BATCH_END_GAP)
    return beats, edges


def run_stream(stream):
    """Model of a record stream in transfer order, RESET between segments."""
    model = PiaModel()
    for item in stream:
        if item is RESET:
            model.reset()
        else:
            model.push(item)
    return model
