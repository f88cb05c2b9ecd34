#!/usr/bin/env python3

import argparse
import random
import sys

# KEY AND RECORD SIZES
KEY_BYTES = 48
KEY_BITS = 8 * KEY_BYTES
BEAT_BYTES = 64
SLICES = 4
BUCKETS = 64
WAYS = 8
ARENA_UNITS = 512
UNIT_BYTES = 16
GROUP_WORD_BITS = 128
MASK64 = (1 << 64) - 1
MASK40 = (1 << 40) - 1

# EGRESS KINDS
KIND_GROUP = 0
KIND_SPILL_BUCKET = 1
KIND_SPILL_ARENA = 2
KIND_UNUSED = 3

# CRC POLYNOMIALS
CRC32C_POLY = 0x1EDC6F41
CRC16_POLY = 0x1021

# REGISTER MAP
REG_ID = 0x00
REG_KEY_LEN = 0x01
REG_VALUE = 0x02
REG_KEY_MAP0 = 0x03
REG_KEY_MAP1 = 0x04
REG_KEY_MAP2 = 0x05
REG_STATUS = 0x08
REG_ROWS_LO = 0x09
REG_ROWS_HI = 0x0A
REG_GROUPS = 0x0B
REG_SPILL_BUCKET = 0x0C
REG_SPILL_ARENA = 0x0D
REG_STREAMS = 0x0E

ID_VALUE = 0x6B01

RESET_VALUES = {
    REG_ID: ID_VALUE,
    REG_KEY_LEN: 0x3830,
    REG_VALUE: 0x0006,
    REG_KEY_MAP0: 0x3210,
    REG_KEY_MAP1: 0x7654,
    REG_KEY_MAP2: 0xBA98,
    REG_STATUS: 0x0000,
    REG_ROWS_LO: 0x0000,
    REG_ROWS_HI: 0x0000,
    REG_GROUPS: 0x0000,
    REG_SPILL_BUCKET: 0x0000,
    REG_SPILL_ARENA: 0x0000,
    REG_STREAMS: 0x0000,
}

# Bits that a write can set; other bits read 0.
WRITE_MASKS = {
    REG_KEY_LEN: 0x3FBF,
    REG_VALUE: 0x0007,
    REG_KEY_MAP0: 0xFFFF,
    REG_KEY_MAP1: 0xFFFF,
    REG_KEY_MAP2: 0xFFFF,
}


# CRC
def crc_serial(bits, poly, width):
    """Bit-serial CRC without reflection, zero start and no final XOR."""
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    crc = 0
    for bit in bits:
        feedback = bool(crc & top) ^ bool(bit)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def message_bits(message):
    """Bits of the 384-bit message, M[383] first."""
    return [(message >> i) & 1 for i in range(KEY_BITS - 1, -1, -1)]


def crc_of_message(message, poly, width):
    return crc_serial(message_bits(message), poly, width)


def byte_tables(poly, width):
    """Per-byte contribution tables, built from the CRC of each message bit.

    The CRC is linear with a zero start, so the CRC of a message is the XOR
    of the CRCs of its set bits.
    """
    bit_crc = [crc_of_message(1 << i, poly, width) for i in range(KEY_BITS)]
    tables = []
    for k in range(KEY_BYTES):
        table = [0] * 256
        for value in range(256):
            acc = 0
            for b in range(8):
                if (value >> b) & 1:
                    acc ^= bit_crc[8 * k + b]
            table[value] = acc
        tables.append(table)
    return bit_crc, tables


class Crc:
    """Fast CRC of a 384-bit message from byte tables."""

    def __init__(self, poly, width):
        self.poly = poly
        self.width = width
        self.bit_crc, self.tables = byte_tables(poly, width)

    def __call__(self, message):
        acc = 0
        for k in range(KEY_BYTES):
            byte = (message >> (8 * k)) & 0xFF
            if byte:
                acc ^= self.tables[k][byte]
        return acc


CRC32C = Crc(CRC32C_POLY, 32)
CRC16 = Crc(CRC16_POLY, 16)


def place(message):
    """Slice, bucket and fingerprint of a masked key."""
    crc32 = CRC32C(message)
    return crc32 & 0x3, (crc32 >> 2) & 0x3F, CRC16(message)


# CONFIGURATION
class Config:
    def __init__(self, key_len=0x3830, value=0x0006, key_map=(0x3210, 0x7654, 0xBA98)):
        self.key_len = key_len & WRITE_MASKS[REG_KEY_LEN]
        self.value = value & WRITE_MASKS[REG_VALUE]
        self.key_map_regs = tuple(r & 0xFFFF for r in key_map)

    @classmethod
    def build(cls, fixed=48, mode=0, index=56, lane=6, key_map=None):
        if key_map is None:
            key_map = list(range(12))
        regs = []
        for r in range(3):
            word = 0
            for i in range(4):
                word |= (key_map[4 * r + i] & 0xF) << (4 * i)
            regs.append(word)
        key_len = (fixed & 0x3F) | ((mode & 1) << 7) | ((index & 0x3F) << 8)
        return cls(key_len, lane & 7, tuple(regs))

    @property
    def fixed(self):
        return self.key_len & 0x3F

    @property
    def mode(self):
        return (self.key_len >> 7) & 1

    @property
    def index(self):
        return (self.key_len >> 8) & 0x3F

    @property
    def lane(self):
        return self.value & 0x7

    @property
    def key_map(self):
        out = []
        for r in self.key_map_regs:
            for i in range(4):
                out.append((r >> (4 * i)) & 0xF)
        return out

    def registers(self):
        return {
            REG_KEY_LEN: self.key_len,
            REG_VALUE: self.value,
            REG_KEY_MAP0: self.key_map_regs[0],
            REG_KEY_MAP1: self.key_map_regs[1],
            REG_KEY_MAP2: self.key_map_regs[2],
        }

    def __eq__(self, other):
        return self.registers() == other.registers()

    def __repr__(self):
        return "Config(key_len=0x%04X, value=0x%04X, key_map=%s)" % (
            self.key_len, self.value, tuple("0x%04X" % r for r in self.key_map_regs))


DEFAULT_CONFIG = Config()


# KEY FORMATION
def beat_byte(beat, j):
    return (beat >> (8 * j)) & 0xFF


def beat_word(beat, w):
    return (beat >> (32 * w)) & 0xFFFFFFFF


def key_length(beat, config):
    raw = beat_byte(beat, config.index) if config.mode else config.fixed
    return min(raw, KEY_BYTES)


def mask_key(key, length):
    return key & ((1 << (8 * length)) - 1)


def units_for(length):
    return max(1, -(-length // UNIT_BYTES))


def to_signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


class Row:
    __slots__ = ("beat", "last", "key", "length", "value", "slice", "bucket", "fp")

    def __init__(self, beat, config, last=False):
        self.beat = beat
        self.last = last
        raw = 0
        for i, word in enumerate(config.key_map):
            raw |= beat_word(beat, word) << (32 * i)
        self.length = key_length(beat, config)
        self.key = mask_key(raw, self.length)
        self.value = (beat >> (64 * config.lane)) & MASK64
        self.slice, self.bucket, self.fp = place(self.key)

    @property
    def ident(self):
        return (self.length, self.key)


# ENGINE
class Group:
    __slots__ = ("key", "length", "slice", "bucket", "way", "sum", "count")

    def __init__(self, row, way):
        self.key = row.key
        self.length = row.length
        self.slice = row.slice
        self.bucket = row.bucket
        self.way = way
        self.sum = row.value
        self.count = 1

    def word(self):
        return (self.sum & MASK64) | ((self.count & MASK40) << 64)


class Slice:
    def __init__(self, number):
        self.number = number
        self.buckets = [[] for _ in range(BUCKETS)]
        self.used_units = 0

    def groups(self):
        for bucket in self.buckets:
            yield from bucket


class Engine:
    """Resolves the rows of each slice and bucket pair in ingress order.

    The arena of a slice is shared by its buckets, so where keys of different
    buckets compete for its last units this is one of the valid outcomes.
    """

    def __init__(self):
        self.slices = [Slice(s) for s in range(SLICES)]
        self.spills = []

    def row(self, row):
        bucket = self.slices[row.slice].buckets[row.bucket]
        for group in bucket:
            if group.length == row.length and group.key == row.key:
                group.sum = (group.sum + row.value) & MASK64
                group.count = (group.count + 1) & MASK40
                return KIND_GROUP
        if len(bucket) == WAYS:
            self.spills.append((KIND_SPILL_BUCKET, row))
            return KIND_SPILL_BUCKET
        slice_state = self.slices[row.slice]
        need = units_for(row.length)
        if ARENA_UNITS - slice_state.used_units < need:
            self.spills.append((KIND_SPILL_ARENA, row))
            return KIND_SPILL_ARENA
        bucket.append(Group(row, len(bucket)))
        slice_state.used_units += need
        return KIND_GROUP

    def drain(self):
        """Egress beats of the stream, spills first, the tlast beat last."""
        beats = [spill_beat(kind, row) for kind, row in self.spills]
        groups = [g for s in self.slices for g in s.groups()]
        for i, group in enumerate(groups):
            beats.append(group_beat(group, last=(i == len(groups) - 1)))
        assert groups, "a stream's first row always starts a group"
        return beats

    def free_units(self, slice_number):
        return ARENA_UNITS - self.slices[slice_number].used_units


def run_stream(rows):
    engine = Engine()
    outcomes = [engine.row(r) for r in rows]
    return engine, outcomes


# EGRESS BEATS
class Beat:
    __slots__ = ("data", "user", "last")

    def __init__(self, data, user, last):
        self.data = data
        self.user = user
        self.last = last

    @property
    def kind(self):
        return self.user & 0x3

    @property
    def length(self):
        return (self.user >> 2) & 0x3F

    @property
    def slice(self):
        return (self.user >> 8) & 0x3

    @property
    def key(self):
        return self.data & ((1 << KEY_BITS) - 1)

    @property
    def payload(self):
        return self.data >> KEY_BITS


def make_user(kind, length, slice_number):
    return kind | (length << 2) | (slice_number << 8)


def group_beat(group, last=False):
    data = group.key | (group.word() << KEY_BITS)
    return Beat(data, make_user(KIND_GROUP, group.length, group.slice), last)


def spill_beat(kind, row):
    data = row.key | (row.value << KEY_BITS)
    return Beat(data, make_user(kind, row.length, row.slice), False)


# OUTCOME CHECKER
def check_beat_layout(beat):
    """Problems with one egress beat on its own."""
    problems = []
    kind = beat.kind
    if kind == KIND_UNUSED:
        problems.append("beat of the unused kind 3")
        return problems
    if beat.length > KEY_BYTES:
        problems.append("key length %d above 48" % beat.length)
    if beat.key >> (8 * beat.length):
        problems.append("key bytes set from byte %d on" % beat.length)
    if kind == KIND_GROUP:
        if beat.payload >> 104:
            problems.append("group word bits 127:104 not zero")
    else:
        if beat.payload >> 64:
            problems.append("spill payload bits 127:64 not zero")
        if beat.last:
            problems.append("spill beat carries tlast")
    return problems


def check_stream(rows, beats):
    """Checks the egress beats of one stream against its rows.

    Accepts any result that the order-free rules allow: every row counted
    exactly once, no key with two groups, every spill justified by the groups
    left at the end of the stream. Returns a list of problems.
    """
    problems = []
    lasts = [i for i, b in enumerate(beats) if b.last]
    if len(lasts) != 1 or lasts[0] != len(beats) - 1:
        problems.append("tlast on beats %s of %d" % (lasts, len(beats)))
    for i, beat in enumerate(beats):
        for p in check_beat_layout(beat):
            problems.append("beat %d: %s" % (i, p))

    keys = {}
    for index, row in enumerate(rows):
        entry = keys.setdefault(row.ident, {"rows": [], "slice": row.slice,
                                            "bucket": row.bucket,
                                            "units": units_for(row.length)})
        entry["rows"].append(index)

    groups = {}
    spilled = {}
    row_by_value = {}
    for index, row in enumerate(rows):
        row_by_value.setdefault((row.ident, row.value & MASK64), []).append(index)
    for i, beat in enumerate(beats):
        if beat.kind == KIND_UNUSED:
            continue
        ident = (beat.length, beat.key)
        if ident not in keys:
            problems.append("beat %d: key of length %d not in the stream" % (i, beat.length))
            continue
        entry = keys[ident]
        if beat.slice != entry["slice"]:
            problems.append("beat %d: slice %d, key hashes to %d" % (i, beat.slice, entry["slice"]))
        if beat.kind == KIND_GROUP:
            if ident in groups:
                problems.append("beat %d: second group of one key" % i)
            groups[ident] = beat
        else:
            candidates = row_by_value.get((ident, beat.payload), [])
            if not candidates:
                problems.append("beat %d: spill matches no row" % i)
                continue
            spilled.setdefault(ident, []).append((candidates.pop(0), beat.kind))

    occupancy = {}
    used = [0] * SLICES
    for ident in groups:
        entry = keys[ident]
        pair = (entry["slice"], entry["bucket"])
        occupancy[pair] = occupancy.get(pair, 0) + 1
        used[entry["slice"]] += entry["units"]
    for pair, count in occupancy.items():
        if count > WAYS:
            problems.append("slice %d bucket %d holds %d groups" % (pair[0], pair[1], count))
    for s in range(SLICES):
        if used[s] > ARENA_UNITS:
            problems.append("slice %d uses %d arena units" % (s, used[s]))

    for ident, entry in keys.items():
        members = entry["rows"]
        spills = spilled.get(ident, [])
        if ident in groups:
            word = groups[ident].payload
            expect_sum = sum(rows[r].value for r in members) & MASK64
            expect_count = len(members) & MASK40
            if spills:
                problems.append("key with a group also spilled %d rows" % len(spills))
            if word & MASK64 != expect_sum or (word >> 64) & MASK40 != expect_count:
                problems.append("group of length %d: sum 0x%x count %d, expected 0x%x count %d" % (
                    ident[0], word & MASK64, (word >> 64) & MASK40, expect_sum, expect_count))
            continue
        if len(spills) != len(members):
            problems.append("key of length %d: %d rows, %d spilled, no group" % (
                ident[0], len(members), len(spills)))
        pair = (entry["slice"], entry["bucket"])
        for _, kind in spills:
            if kind == KIND_SPILL_BUCKET and occupancy.get(pair, 0) != WAYS:
                problems.append("bucket-full spill with %d groups in its bucket" % occupancy.get(pair, 0))
            if kind == KIND_SPILL_ARENA and ARENA_UNITS - used[entry["slice"]] >= entry["units"]:
                problems.append("arena-full spill with %d free units" % (ARENA_UNITS - used[entry["slice"]]))
    return problems


# FINGERPRINT ALIASES
def placement_matrix(first_byte, end_byte):
    """Columns: the 24 placement bits (CRC-32C 7:0, CRC-16) of each key bit."""
    columns = []
    for i in range(8 * first_byte, 8 * end_byte):
        crc32 = CRC32C.bit_crc[i]
        crc16 = CRC16.bit_crc[i]
        columns.append((crc32 & 0xFF) | (crc16 << 8))
    return columns


def null_space(columns):
    """Basis of the key differences that change no placement bit."""
    pivots = {}
    basis = []
    for i, column in enumerate(columns):
        combo = 1 << i
        value = column
        while value:
            top = value.bit_length() - 1
            if top not in pivots:
                pivots[top] = (value, combo)
                break
            pivot_value, pivot_combo = pivots[top]
            value ^= pivot_value
            combo ^= pivot_combo
        if not value:
            basis.append(combo)
    return basis


def find_aliases(key, length, count=1, rng=None, first_byte=0, end_byte=None):
    """Keys of the same length with the same slice, bucket and fingerprint.

    Every placement bit is a linear function of the key, so an alias is the
    key plus any nonzero combination of the null space of those functions.
    The difference can be confined to bytes first_byte to end_byte - 1.
    """
    rng = rng or random.Random(1)
    end_byte = length if end_byte is None else min(end_byte, length)
    basis = [v << (8 * first_byte) for v in null_space(placement_matrix(first_byte, end_byte))]
    if not basis:
        return []
    key = mask_key(key, length)
    found = set()
    while len(found) < count:
        delta = 0
        for vector in basis:
            if rng.getrandbits(1):
                delta ^= vector
        if delta:
            found.add(key ^ delta)
    return sorted(found)


# SELF CHECK
def self_check(crc16_poly=CRC16_POLY, rng_seed=7):
    problems = []
    check_string = [(byte >> (7 - b)) & 1 for byte in b"123456789" for b in range(8)]

    # Known answers: CRC-16/XMODEM and CRC-32/CKSUM share this algorithm.
    if crc_serial(check_string, crc16_poly, 16) != 0x31C3:
        problems.append("CRC-16 of the check string is 0x%04X, expected 0x31C3"
                        % crc_serial(check_string, crc16_poly, 16))
    if crc_serial(check_string, 0x04C11DB7, 32) ^ 0xFFFFFFFF != 0x765E7680:
        problems.append("CRC-32 of the check string is wrong")

    # Tables against the serial form
    rng = random.Random(rng_seed)
    for _ in range(64):
        message = rng.getrandbits(KEY_BITS)
        if CRC32C(message) != crc_of_message(message, CRC32C_POLY, 32):
            problems.append("CRC-32C tables disagree with the serial form")
            break
        if CRC16(message) != crc_of_message(message, crc16_poly, 16):
            problems.append("CRC-16 tables disagree with the serial form")
            break

    # Aliases share slice, bucket and fingerprint
    for length, first, end in ((4, 0, None), (20, 0, None), (48, 0, None), (48, 32, 48), (48, 0, 16)):
        key = mask_key(rng.getrandbits(KEY_BITS), length)
        for alias in find_aliases(key, length, 3, rng, first, end):
            if first and (alias ^ key) & ((1 << (8 * first)) - 1):
                problems.append("alias differs below byte %d" % first)
            a = place(key)
            b = place(alias)
            if alias == key or alias >> (8 * length):
                problems.append("alias of length %d is not a distinct key" % length)
            if a[0] != b[0] or a[1] != b[1] or a[2] != b[2]:
                problems.append("alias of length %d differs in placement" % length)

    # Key formation
    beat = 0
    for j in range(BEAT_BYTES):
        beat |= j << (8 * j)
    row = Row(beat, Config.build(fixed=5, key_map=[15, 14] + list(range(10))))
    if row.key != 0x3C | (0x3D << 8) | (0x3E << 16) | (0x3F << 24) | (0x38 << 32):
        problems.append("key map or length mask wrong: 0x%x" % row.key)
    if row.value != int.from_bytes(bytes(range(48, 56)), "little"):
        problems.append("value lane wrong")
    row = Row(beat, Config.build(mode=1, index=20))
    if row.length != 20:
        problems.append("byte-mode length is %d" % row.length)

    # The checker accepts the model and rejects a wrong sum
    config = DEFAULT_CONFIG
    rows = []
    keys = [rng.getrandbits(KEY_BITS) for _ in range(40)]
    for i in range(400):
        beat = keys[rng.randrange(len(keys))] | (rng.getrandbits(64) << 384)
        rows.append(Row(beat, config, last=(i == 399)))
    engine, _ = run_stream(rows)
    beats = engine.drain()
    found = check_stream(rows, beats)
    if found:
        problems.append("checker rejects the model: %s" % found[0])
    beats[-1].data ^= 1 << KEY_BITS
    if not check_stream(rows, beats):
        problems.append("checker accepts a wrong sum")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against known CRC values and itself.")
    parser.add_argument("--crc16-poly", type=lambda s: int(s, 0), default=CRC16_POLY,
                        help="polynomial for the CRC-16 known-answer check")
    args = parser.parse_args()
    problems = self_check(args.crc16_poly)
    for p in problems:
        print("FAIL", p)
    print("model self-check", "FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
