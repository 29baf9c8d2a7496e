#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fse_model.py : reference model and test case generator
# ----------------------------------------------------------------------------
"""Timing-free reference model of the Olongapo-FSE engine."""

import argparse
import os
import random
import sys

# ----------------------------------------------------------------------------
# Sizes and encodings
# ----------------------------------------------------------------------------
KEY_BITS = 104
KEY_MASK = (1 << KEY_BITS) - 1
SUBTABLES = 4
BUCKETS = 256
WAYS = 8
BUCKET_BITS = 8
FILTER_BANKS = 4
FILTER_BITS = 14
FILTER_SIZE = 1 << FILTER_BITS
COUNTER_MAX = 15
ENTRIES = 12
HASH_ROWS = FILTER_BANKS * FILTER_BITS + SUBTABLES * BUCKET_BITS
BUCKET_ROW_BASE = FILTER_BANKS * FILTER_BITS

INSERT = 0
TEARDOWN = 1
MODIFY = 2
RESERVED = 3

OK = 0
EXISTS = 1
FULL = 2
ABSENT = 3
REJECTED = 4

STATUS_NAMES = {OK: "OK", EXISTS: "EXISTS", FULL: "FULL", ABSENT: "ABSENT", REJECTED: "REJECTED"}

MASK64 = (1 << 64) - 1


# ----------------------------------------------------------------------------
# H3 hash
# ----------------------------------------------------------------------------
def splitmix64(seed):
    z = (seed + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def hash_mask(row):
    word = (splitmix64(2 * row + 1) << 64) | splitmix64(2 * row)
    return word & KEY_MASK


MASKS = [hash_mask(row) for row in range(HASH_ROWS)]


def parity(value):
    return bin(value).count("1") & 1


def hash_bits(key):
    """All 88 hash bits of a key, bit r at position r."""
    bits = 0
    for row, mask in enumerate(MASKS):
        bits |= parity(key & mask) << row
    return bits


def filter_indices(key):
    bits = hash_bits(key)
    return [(bits >> (FILTER_BITS * bank)) & (FILTER_SIZE - 1) for bank in range(FILTER_BANKS)]


def buckets(key):
    bits = hash_bits(key)
    return [(bits >> (BUCKET_ROW_BASE + BUCKET_BITS * s)) & (BUCKETS - 1) for s in range(SUBTABLES)]


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class Engine:
    """Filter banks and subtables, with updates applied one at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.counters = [[0] * FILTER_SIZE for _ in range(FILTER_BANKS)]
        self.table = [[[None] * WAYS for _ in range(BUCKETS)] for _ in range(SUBTABLES)]
        self.flows = 0

    def find(self, key):
        """Subtable and way that hold the key, or None."""
        for s, bucket in enumerate(buckets(key)):
            for way, entry in enumerate(self.table[s][bucket]):
                if entry is not None and entry[0] == key:
                    return s, way
        return None

    def free_ways(self, s, bucket):
        return sum(1 for entry in self.table[s][bucket] if entry is None)

    def step_counters(self, key, delta):
        for bank, index in enumerate(filter_indices(key)):
            value = self.counters[bank][index]
            if value != COUNTER_MAX:
                self.counters[bank][index] = value + delta

    def update(self, op, key, state=0, flow=0):
        """Apply one update and return its status code."""
        place = self.find(key)

        if op == INSERT:
            if place is not None:
                return EXISTS
            choice = None
            most_free = 0
            for s, bucket in enumerate(buckets(key)):
                free = self.free_ways(s, bucket)
                if free > most_free:
                    most_free = free
                    choice = s
            if choice is None:
                return FULL
            bucket = buckets(key)[choice]
            way = self.table[choice][bucket].index(None)
            self.step_counters(key, +1)
            self.table[choice][bucket][way] = (key, state, flow)
            self.flows += 1
            return OK

        if op == TEARDOWN:
            if place is None:
                return ABSENT
            s, way = place
            self.table[s][buckets(key)[s]][way] = None
            self.step_counters(key, -1)
            self.flows -= 1
            return OK

        if op == MODIFY:
            if place is None:
                return ABSENT
            s, way = place
            self.table[s][buckets(key)[s]][way] = (key, state, flow)
            return OK

        return REJECTED

    def screened(self, key):
        return any(self.counters[bank][index] == 0 for bank, index in enumerate(filter_indices(key)))

    def lookup(self, key):
        """Result as (hit, screened, state, flow)."""
        if self.screened(key):
            return (0, 1, 0, 0)
        place = self.find(key)
        if place is None:
            return (0, 0, 0, 0)
        s, way = place
        _, state, flow = self.table[s][buckets(key)[s]][way]
        return (1, 0, state, flow)

    def subtable_of(self, key):
        place = self.find(key)
        return None if place is None else place[0]


# ----------------------------------------------------------------------------
# Keys with chosen hash bits
# ----------------------------------------------------------------------------
class KeySolver:
    """Draws keys whose hash bits on the given rows take chosen values.

    The hash is linear over GF(2), so the keys for fixed rows form an affine
    space. Gauss-Jordan elimination gives one pivot key bit per row, and the
    recorded row combinations map a wanted change of hash bits to the pivot
    bits that produce it.
    """

    def __init__(self, rows):
        self.rows = list(rows)
        table = [[MASKS[row], 1 << i] for i, row in enumerate(self.rows)]
        columns = []
        rank = 0
        for column in range(KEY_BITS):
            found = next((j for j in range(rank, len(table)) if table[j][0] >> column & 1), None)
            if found is None:
                continue
            table[rank], table[found] = table[found], table[rank]
            for j in range(len(table)):
                if j != rank and table[j][0] >> column & 1:
                    table[j][0] ^= table[rank][0]
                    table[j][1] ^= table[rank][1]
            columns.append(column)
            rank += 1
            if rank == len(table):
                break
        if rank != len(self.rows):
            raise ValueError("hash rows are not independent")
        self.pivots = [(column, table[r][1]) for r, column in enumerate(columns)]

    def draw(self, rng, values):
        """A random key whose hash bit on rows[i] is bit i of values."""
        key = rng.getrandbits(KEY_BITS)
        bits = hash_bits(key)
        current = 0
        for i, row in enumerate(self.rows):
            current |= (bits >> row & 1) << i
        change = current ^ values
        for column, combination in self.pivots:
            if parity(combination & change):
                key ^= 1 << column
        return key


def bucket_rows():
    return range(BUCKET_ROW_BASE, HASH_ROWS)


def filter_rows():
    return range(BUCKET_ROW_BASE)


def pack_buckets(chosen):
    return sum(b << (BUCKET_BITS * s) for s, b in enumerate(chosen))


def pack_filter(chosen):
    return sum(i << (FILTER_BITS * bank) for bank, i in enumerate(chosen))


def distinct_keys(solver, rng, values, count, avoid=()):
    keys = []
    seen = set(avoid)
    while len(keys) < count:
        key = solver.draw(rng, values)
        if key not in seen:
            seen.add(key)
            keys.append(key)
    return keys


# ----------------------------------------------------------------------------
# Case scripts
# ----------------------------------------------------------------------------
KIND_END = 0
KIND_UPDATE = 1
KIND_LOOKUP = 2
KIND_REGISTER = 3
KIND_STREAM = 4

RESULT_MISS = 0
RESULT_HIT = 1
RESULT_SCREENED = 2
RESULT_ANY = 15

ADDR_FLOWS = 0x024


class Script:
    """Directed sequence of updates and lookups with the model's outcomes.

    A record waits `gap` cycles after its update is accepted, or after its
    lookup is presented, before the next record starts. A gap of 0 waits until
    every status has returned. A lookup made while updates are in flight
    expects RESULT_ANY and is left to the bench's scoreboard. A register
    record reads an APB register and expects the value in its flow field. A
    stream record starts lookups of its key every second cycle, which stop
    once the next drain has seen every status.
    """

    def __init__(self, engine):
        self.engine = engine
        self.records = []

    def update(self, op, key, gap, state=0, flow=0):
        status = self.engine.update(op, key, state, flow)
        self.records.append((KIND_UPDATE, status, gap, op, state, flow, key))
        return status

    def lookup(self, key, gap=2):
        hit, screened, state, flow = self.engine.lookup(key)
        result = RESULT_HIT if hit else RESULT_SCREENED if screened else RESULT_MISS
        self.records.append((KIND_LOOKUP, result, gap, 0, state, flow, key))
        return result

    def lookup_any(self, key, gap=2):
        self.records.append((KIND_LOOKUP, RESULT_ANY, gap, 0, 0, 0, key))

    def register(self, address, value):
        self.records.append((KIND_REGISTER, 0, 0, 0, 0, value, address))

    def stream(self, key, gap):
        self.records.append((KIND_STREAM, RESULT_ANY, gap, 0, 0, 0, key))

    def drain(self):
        kind, expect, _, op, state, flow, key = self.records[-1]
        self.records[-1] = (kind, expect, 0, op, state, flow, key)

    def lookups(self, keys):
        for key in keys:
            self.lookup(key)
        self.drain()

    def lines(self):
        for kind, expect, gap, op, state, flow, key in self.records + [(KIND_END, 0, 0, 0, 0, 0, 0)]:
            yield f"{kind:x}_{expect:x}_{gap:02x}_{op:x}_{state:x}_{flow:05x}_{key:026x}"


def payload(rng):
    return rng.getrandbits(3), rng.getrandbits(20)


def case_collide(rng):
    """Back-to-back inserts into four shared candidate buckets."""
    engine = Engine()
    script = Script(engine)
    chosen = [rng.getrandbits(BUCKET_BITS) for _ in range(SUBTABLES)]
    solver = KeySolver(bucket_rows())
    keys = distinct_keys(solver, rng, pack_buckets(chosen), 48)
    present = []

    def insert(key, gap=1):
        status = script.update(INSERT, key, gap, *payload(rng))
        if status == OK:
            present.append(key)
        return status

    def teardown(key, gap=1):
        status = script.update(TEARDOWN, key, gap)
        if status == OK:
            present.remove(key)
        return status

    # Flows sharing only the first two buckets decide how many of the fully
    # colliding keys fit, so the count shows the least-loaded choice and ties
    shared = [rng.getrandbits(BUCKET_BITS) for _ in range(SUBTABLES)]
    partial = KeySolver(range(BUCKET_ROW_BASE, BUCKET_ROW_BASE + 2 * BUCKET_BITS))
    fillers = distinct_keys(partial, rng, shared[0] | shared[1] << BUCKET_BITS, 8)
    colliding = distinct_keys(solver, rng, pack_buckets(shared), 32, fillers)
    for key in fillers:
        script.update(INSERT, key, 4, *payload(rng))
    script.drain()
    for key in colliding:
        script.update(INSERT, key, 1, *payload(rng))
    script.drain()
    script.lookups(fillers + colliding)
    for key in fillers + colliding:
        script.update(TEARDOWN, key, 1)
    script.drain()
    script.lookups(fillers + colliding)

    # Fill to 30 of 32 ways, every insert right behind the previous one
    for key in keys[:30]:
        insert(key)
    script.drain()
    script.lookups(keys[:30])

    # Two free ways for three inserts
    for key in keys[30:33]:
        insert(key)
    script.drain()
    script.lookups(keys[:33])

    # One free way in two buckets
    in_first = [k for k in present if engine.subtable_of(k) == 0]
    in_last = [k for k in present if engine.subtable_of(k) == 3]
    teardown(in_first[0])
    teardown(in_last[-1])
    script.drain()
    for key in keys[33:36]:
        insert(key)
    script.drain()
    script.lookups(keys[:36])

    # A teardown in flight frees the way that the next insert takes
    in_second = [k for k in present if engine.subtable_of(k) == 1]
    teardown(in_second[2])
    insert(keys[36])
    insert(keys[37])
    script.drain()
    script.lookups(keys[:38])

    # Uneven loads, then inserts with teardowns between them
    for s, count in ((0, 3), (1, 2), (2, 4), (3, 1)):
        for key in [k for k in present if engine.subtable_of(k) == s][:count]:
            teardown(key)
    script.drain()
    for key in keys[38:44]:
        insert(key)
    teardown(present[5])
    insert(keys[44])
    teardown(present[0])
    insert(keys[45])
    insert(keys[46])
    insert(keys[47])
    script.drain()
    script.lookups(keys)

    # Empty again: every counter of these keys returns to zero
    for key in list(present):
        teardown(key)
    script.drain()
    script.lookups(keys)

    # Every way of every subtable written in one bucket and in each bucket
    # that differs from it in one address bit, so that a table SRAM address
    # bit stuck at either level makes two flows share a word
    base = [rng.getrandbits(BUCKET_BITS) for _ in range(SUBTABLES)]
    neighbours = []
    for bit in [None] + list(range(BUCKET_BITS)):
        chosen = base if bit is None else [b ^ 1 << bit for b in base]
        neighbours += distinct_keys(solver, rng, pack_buckets(chosen), SUBTABLES * WAYS, keys)
    for key in neighbours:
        insert(key)
    script.drain()
    if engine.flows != len(neighbours):
        raise AssertionError("neighbouring buckets are not full")
    script.lookups(neighbours)
    for key in neighbours:
        teardown(key)
    script.drain()
    return script


def case_counter(rng):
    """A shared counter at 14 lowered and raised four cycles apart."""
    engine = Engine()
    script = Script(engine)
    chosen = [rng.getrandbits(FILTER_BITS) for _ in range(FILTER_BANKS)]
    solver = KeySolver(filter_rows())
    keys = distinct_keys(solver, rng, pack_filter(chosen), 16)
    spare = keys[15]

    for key in keys[:14]:
        script.update(INSERT, key, 4, *payload(rng))
    script.drain()
    script.lookups(keys)

    script.update(TEARDOWN, keys[0], 4)
    script.update(INSERT, keys[14], 4, *payload(rng))
    script.drain()
    script.lookups(keys)

    # Lowered and raised again, right behind each other
    script.update(TEARDOWN, keys[1], 1)
    script.update(INSERT, keys[0], 1, *payload(rng))
    script.update(TEARDOWN, keys[2], 4)
    script.update(INSERT, keys[1], 4, *payload(rng))
    script.drain()
    script.lookups(keys)

    for key in keys[:15]:
        if engine.find(key) is not None:
            script.update(TEARDOWN, key, 4)
    script.drain()
    script.lookups(keys)
    if not engine.screened(spare):
        raise AssertionError("counter case does not end screened")

    # Two counter operations on one filter word, with no lookup between them
    solver = KeySolver(filter_rows())
    for gap in (1, 2, 3, 4, 5, 6):
        first, second = word_pair(solver, rng)
        script.update(INSERT, first, 0, *payload(rng))
        script.update(TEARDOWN, first, gap)
        script.update(INSERT, second, 0, *payload(rng))
        script.lookups([first, second])
        script.update(INSERT, first, gap, *payload(rng))
        script.update(TEARDOWN, second, 0)
        script.lookups([first, second])
        script.update(TEARDOWN, first, 0)
        script.update(INSERT, first, gap, *payload(rng))
        script.update(INSERT, second, 0, *payload(rng))
        script.lookups([first, second])
        script.update(TEARDOWN, first, gap)
        script.update(TEARDOWN, second, 0)
        script.lookups([first, second])
        if not (engine.screened(first) and engine.screened(second)):
            raise AssertionError("word case does not end screened")

    # Lookups whose counters differ from a present flow's in one index bit of
    # one bank, so that a filter address bit or counter select stuck at
    # either level lets them see the flow's counter
    indices = [rng.getrandbits(FILTER_BITS) for _ in range(FILTER_BANKS)]
    present = solver.draw(rng, pack_filter(indices))
    neighbours = []
    for bank in range(FILTER_BANKS):
        for bit in range(FILTER_BITS):
            moved = list(indices)
            moved[bank] ^= 1 << bit
            neighbours.append(solver.draw(rng, pack_filter(moved)))
    script.update(INSERT, present, 0, *payload(rng))
    script.lookups([present] + neighbours)
    if not all(engine.screened(key) for key in neighbours):
        raise AssertionError("a neighbouring counter is not zero")
    script.update(TEARDOWN, present, 0)
    return script


def word_pair(solver, rng):
    """Two keys whose counters differ but share the filter word in every bank."""
    first = [rng.getrandbits(FILTER_BITS) for _ in range(FILTER_BANKS)]
    second = [(index & ~31) | ((index + 1 + rng.randrange(31)) & 31) for index in first]
    return solver.draw(rng, pack_filter(first)), solver.draw(rng, pack_filter(second))


def case_saturate(rng):
    """Saturation at 15, full buckets and every failing status."""
    engine = Engine()
    script = Script(engine)

    # A counter at 15 stays there
    chosen = [rng.getrandbits(FILTER_BITS) for _ in range(FILTER_BANKS)]
    sharing = distinct_keys(KeySolver(filter_rows()), rng, pack_filter(chosen), 18)
    for key in sharing[:16]:
        script.update(INSERT, key, 4, *payload(rng))
    script.drain()
    script.lookups(sharing)
    for key in sharing[:16]:
        script.update(TEARDOWN, key, 4)
    script.drain()
    script.lookups(sharing)
    if engine.screened(sharing[17]):
        raise AssertionError("saturated counter fell")

    # Full candidate buckets
    chosen = [rng.getrandbits(BUCKET_BITS) for _ in range(SUBTABLES)]
    colliding = distinct_keys(KeySolver(bucket_rows()), rng, pack_buckets(chosen), 34, sharing)
    for key in colliding[:32]:
        script.update(INSERT, key, 4, *payload(rng))
    script.update(INSERT, colliding[32], 4, *payload(rng))
    script.drain()
    script.lookups(colliding)

    # Failing statuses
    script.update(INSERT, colliding[3], 4, *payload(rng))
    script.update(TEARDOWN, colliding[32], 4)
    script.update(MODIFY, colliding[33], 4, *payload(rng))
    script.update(RESERVED, colliding[5], 4, *payload(rng))
    script.update(RESERVED, colliding[33], 4, *payload(rng))
    script.update(MODIFY, colliding[7], 4, 7, 0xFFFFF)
    script.update(MODIFY, colliding[8], 4, 0, 0)
    script.drain()
    script.lookups(colliding)

    # A freed way takes the insert that failed
    script.update(TEARDOWN, colliding[9], 4)
    script.update(INSERT, colliding[32], 4, 5, 0xA5A5A)
    script.update(INSERT, colliding[33], 4, *payload(rng))
    script.drain()
    script.lookups(colliding)
    script.update(TEARDOWN, colliding[9], 4)
    script.update(MODIFY, colliding[9], 4, *payload(rng))
    script.drain()
    return script


def case_ordering(rng):
    """Update ordering at the table writes and shared counters."""
    engine = Engine()
    script = Script(engine)
    bucket_solver = KeySolver(bucket_rows())
    filter_solver = KeySolver(filter_rows())

    # One insert at a time, so that each entry of the in-flight table holds
    # one, with its key looked up every second cycle. The keys share their
    # counters with the first one, so that the lookup right before each write
    # is not screened and the bench times the status against it. A copy of
    # the generator draws them, which leaves the later sections as they were.
    start = random.Random()
    start.setstate(rng.getstate())
    shared = start.getrandbits(KEY_BITS)
    script.update(INSERT, shared, 0, *payload(start))
    sharing = distinct_keys(filter_solver, start, pack_filter(filter_indices(shared)), ENTRIES - 1, [shared])
    for key in sharing:
        script.stream(key, 1)
        script.update(INSERT, key, 0, *payload(start))
    for key in [shared] + sharing:
        script.update(TEARDOWN, key, 1)
    script.drain()

    # A second insert probes the shared bucket at every distance after the
    # first one's write, so that it must see the write in the write buffer
    chosen = [rng.getrandbits(BUCKET_BITS) for _ in range(SUBTABLES)]
    keys = distinct_keys(bucket_solver, rng, pack_buckets(chosen), 34)
    fillers, first, second = keys[:32], keys[32], keys[33]
    for key in fillers:
        script.update(INSERT, key, 1, *payload(rng))
    script.drain()
    for s, count in ((0, 1), (1, 1), (2, 3), (3, 1)):
        for key in [k for k in fillers if engine.subtable_of(k) == s][:count]:
            script.update(TEARDOWN, key, 1)
    script.drain()
    for distance in range(1, 29):
        script.update(INSERT, first, distance, *payload(rng))
        script.update(INSERT, second, 0, *payload(rng))
        if engine.subtable_of(first) != 2 or engine.subtable_of(second) != 2:
            raise AssertionError("ordering keys left the shared bucket")
        script.lookups([first, second])
        script.register(ADDR_FLOWS, engine.flows)
        script.update(TEARDOWN, first, 1)
        script.update(TEARDOWN, second, 0)
    for key in list(fillers):
        if engine.find(key) is not None:
            script.update(TEARDOWN, key, 1)
    script.drain()

    # Lookups of a key at every offset from its insert
    key = rng.getrandbits(KEY_BITS)
    for offset in (1, 2, 1, 2):
        script.stream(key, offset)
        script.update(INSERT, key, 0, *payload(rng))
        script.lookups([key])
        script.update(TEARDOWN, key, 0)
        script.lookups([key])

    # Teardown and insert four cycles apart on counters at 14
    chosen = [rng.getrandbits(FILTER_BITS) for _ in range(FILTER_BANKS)]
    sharing = distinct_keys(filter_solver, rng, pack_filter(chosen), 16)
    others, first, second, spare = sharing[:13], sharing[13], sharing[14], sharing[15]
    for key in others + [first]:
        script.update(INSERT, key, 4, *payload(rng))
    script.drain()
    for offset in (1, 2):
        script.stream(second, offset)
        script.update(TEARDOWN, first, 4)
        script.update(INSERT, second, 0, *payload(rng))
        script.lookups([first, second, spare])
        script.update(TEARDOWN, second, 4)
        script.update(INSERT, first, 0, *payload(rng))
        script.lookups([first, second, spare])
    for key in others + [first]:
        script.update(TEARDOWN, key, 4)
    script.drain()
    script.lookups(sharing)
    if not engine.screened(spare):
        raise AssertionError("shared counters do not end at zero")

    # Insert, teardown and insert of one key four cycles apart
    key = rng.getrandbits(KEY_BITS)
    for offset in (1, 2):
        script.stream(key, offset)
        script.update(INSERT, key, 4, *payload(rng))
        script.update(TEARDOWN, key, 4)
        script.update(INSERT, key, 0, *payload(rng))
        script.lookups([key])
        script.update(TEARDOWN, key, 0)
        script.lookups([key])

    # One free way, taken by the insert right behind the teardown that frees it
    chosen = [rng.getrandbits(BUCKET_BITS) for _ in range(SUBTABLES)]
    keys = distinct_keys(bucket_solver, rng, pack_buckets(chosen), 34, keys)
    fillers, first, second = keys[:31], keys[31], keys[32]
    for key in fillers:
        script.update(INSERT, key, 1, *payload(rng))
    script.update(INSERT, first, 1, *payload(rng))
    script.update(INSERT, second, 0, *payload(rng))
    script.lookups([first, second])
    for gap in (1, 2, 3, 4):
        script.stream(second, 1)
        script.update(TEARDOWN, first, gap)
        script.update(INSERT, second, 0, *payload(rng))
        script.update(INSERT, keys[33], 0, *payload(rng))
        script.lookups([first, second, keys[33]])
        first, second = second, first
    for key in fillers + [first, second]:
        script.update(TEARDOWN, key, 1)
    script.drain()
    script.register(ADDR_FLOWS, engine.flows)

    # 32 flows filling one chosen bucket in every subtable, and spare keys
    # of the same buckets
    def fill_buckets(count, keys):
        chosen = [rng.getrandbits(BUCKET_BITS) for _ in range(SUBTABLES)]
        keys = distinct_keys(bucket_solver, rng, pack_buckets(chosen), count, keys)
        fillers = keys[:32]
        for key in fillers:
            script.update(INSERT, key, 1, *payload(rng))
        script.drain()
        return keys, fillers, keys[32:], {engine.find(key): key for key in fillers}

    # The only free way of full buckets is written and cleared while a flow
    # of the same bucket is looked up every second cycle. Each lookup probe
    # then follows the pending word, at every way whose number differs from
    # the written one in one bit.
    keys, fillers, spares, place = fill_buckets(36, keys)
    for s in range(SUBTABLES):
        for way in range(WAYS):
            script.update(TEARDOWN, place[s, way], 0)
            for bit in range(3):
                neighbour = place[s, way ^ 1 << bit]
                script.stream(neighbour, 1 + bit % 2)
                script.update(INSERT, spares[0], 0, *payload(rng))
                if engine.find(spares[0]) != (s, way):
                    raise AssertionError("spare key missed the free way")
                script.stream(neighbour, 1 + bit % 2)
                script.update(TEARDOWN, spares[0], 0)
            script.update(INSERT, place[s, way], 0, *payload(rng))
    script.lookups(fillers + spares[:1])

    # A chain of teardowns and inserts that take the same way in turn, in
    # every subtable and at gaps of one to four cycles
    for s in range(SUBTABLES):
        for gap in (1, 2, 3, 4):
            way = (3 * s + gap) % WAYS
            script.stream(place[s, way ^ 1], 1)
            script.update(TEARDOWN, place[s, way], gap)
            script.update(INSERT, spares[1], gap, *payload(rng))
            script.update(TEARDOWN, spares[1], gap)
            script.update(INSERT, spares[2], gap, *payload(rng))
            script.update(MODIFY, spares[2], gap, *payload(rng))
            script.update(INSERT, spares[3], 0, *payload(rng))
            if engine.find(spares[2]) != (s, way):
                raise AssertionError("chain left the freed way")
            script.lookups(fillers + spares)
            script.update(TEARDOWN, spares[2], 1)
            script.update(INSERT, place[s, way], 0, *payload(rng))
    for key in fillers:
        script.update(TEARDOWN, key, 1)
    script.drain()
    script.register(ADDR_FLOWS, engine.flows)

    # A modify's write is held in the write buffer by a probe in every cycle,
    # from lookups of its key every second cycle and from inserts of present
    # keys in between, until after its status. The lookups made after the
    # status find the new payload only in the pending word. Every way of
    # every subtable is written so.
    keys, fillers, spares, place = fill_buckets(35, keys)
    for s in range(SUBTABLES):
        for way in range(WAYS):
            key = place[s, way]
            script.stream(key, 1)
            script.update(MODIFY, key, 1, *payload(rng))
            for other in rng.sample([k for k in fillers if k != key], 16):
                if script.update(INSERT, other, 1, *payload(rng)) != EXISTS:
                    raise AssertionError("an insert of a present key wrote")
            script.drain()
    script.lookups(fillers)

    # A teardown frees the only free way of full buckets and an insert takes
    # it, with none to two inserts of present keys between them. A third
    # insert right behind finds the buckets full while both are in flight.
    # This runs at gaps of one to four cycles.
    positions = sorted(place)
    for gap in (1, 2, 3, 4):
        for between in (0, 1, 2):
            s, way = positions[(8 * gap + 11 * between) % len(positions)]
            freed = place[s, way]
            script.update(TEARDOWN, freed, gap)
            for other in rng.sample([k for k in fillers if k != freed], between):
                script.update(INSERT, other, gap, *payload(rng))
            script.update(INSERT, spares[0], gap, *payload(rng))
            if script.update(INSERT, spares[1], gap, *payload(rng)) != FULL:
                raise AssertionError("the freed way was not the only one")
            if engine.find(spares[0]) != (s, way):
                raise AssertionError("insert missed the freed way")
            script.drain()
            script.lookups([freed] + spares[:2])
            script.update(TEARDOWN, spares[0], 1)
            script.update(INSERT, freed, 0, *payload(rng))

    # Two free ways, taken by an insert and by a later insert with five or six
    # updates between them, the last of which inserts the first key again.
    # The first insert's counters wait behind an insert and a teardown of one
    # key, while a screened lookup every second cycle holds half of the
    # filter's cycles, so that a third insert probes before the first one's
    # write and must still find the buckets full. Reserved updates ahead of
    # each round move it by one entry of the in-flight table, so that the
    # twelve rounds start at every entry.
    opened = [place[positions[3]], place[positions[21]]]
    for key in opened:
        script.update(TEARDOWN, key, 1)
    script.drain()
    first, second, third = spares
    screened = rng.getrandbits(KEY_BITS)
    for between in (5, 6):
        earlier_count = ENTRIES - 4 - between
        length = 2 * earlier_count + between + 4
        for round_number in range(ENTRIES):
            for _ in range((1 - length) % ENTRIES):
                script.update(RESERVED, first, 1)
            chained = rng.getrandbits(KEY_BITS)
            earlier = [(INSERT, chained), (TEARDOWN, chained)]
            earlier += [(INSERT, rng.getrandbits(KEY_BITS)) for _ in range(earlier_count - 2)]
            present = rng.sample([k for k in fillers if k not in opened], between - 1)
            script.stream(screened, 1)
            for op, key in earlier:
                script.update(op, key, 1, *payload(rng))
            script.update(INSERT, first, 1, *payload(rng))
            for key in present + [first]:
                script.update(INSERT, key, 1, *payload(rng))
            script.update(INSERT, second, 1, *payload(rng))
            script.update(INSERT, first, 1, *payload(rng))
            if script.update(INSERT, third, 1, *payload(rng)) != FULL:
                raise AssertionError("more than two ways were free")
            script.drain()
            script.lookups([first, second, third])
            for key in [key for op, key in earlier[2:]] + [first, second]:
                script.update(TEARDOWN, key, 1)
            script.drain()
    for key in opened:
        script.update(INSERT, key, 1, *payload(rng))

    for key in fillers:
        script.update(TEARDOWN, key, 1)
    script.drain()
    script.register(ADDR_FLOWS, engine.flows)

    # Insert, teardown three cycles later and insert in the next cycle of one
    # key with no lookups, so that the second insert's counter read can come
    # right behind the decrement, whose write waits for its clear
    key = rng.getrandbits(KEY_BITS)
    script.update(INSERT, key, 3, *payload(rng))
    script.update(TEARDOWN, key, 1)
    script.update(INSERT, key, 0, *payload(rng))
    script.lookups([key])
    script.update(TEARDOWN, key, 0)
    script.lookups([key])
    script.register(ADDR_FLOWS, engine.flows)
    return script


def case_pool(rng):
    """Keys for random traffic over few buckets and counters."""
    buckets_solver = KeySolver(bucket_rows())
    filter_solver = KeySolver(filter_rows())
    pool = []
    for _ in range(2):
        chosen = [rng.getrandbits(BUCKET_BITS) for _ in range(SUBTABLES)]
        pool += distinct_keys(buckets_solver, rng, pack_buckets(chosen), 40, pool)
    chosen = [rng.getrandbits(FILTER_BITS) for _ in range(FILTER_BANKS)]
    pool += distinct_keys(filter_solver, rng, pack_filter(chosen), 24, pool)
    while len(pool) < 128:
        pool.append(rng.getrandbits(KEY_BITS))
    return [f"{key:026x}" for key in pool]


def case_hash(rng):
    """Keys with their 88 hash bits."""
    keys = [0, KEY_MASK, 1, 1 << 103, 0x0123456789ABCDEF0123456789]
    keys += [rng.getrandbits(KEY_BITS) for _ in range(27)]
    return [f"{hash_bits(key):022x}_{key:026x}" for key in keys]


CASES = {
    "collide": case_collide,
    "counter": case_counter,
    "saturate": case_saturate,
}

LISTS = {
    "pool": case_pool,
    "hash": case_hash,
}

# Appended after the lists, so that the earlier files keep their seeds
LATER = {
    "ordering": case_ordering,
}


def write_cases(out, seed, command):
    os.makedirs(out, exist_ok=True)
    rule = "// " + "-" * 76
    for index, (name, build) in enumerate(list(CASES.items()) + list(LISTS.items()) + list(LATER.items())):
        rng = random.Random(seed * 1000 + index)
        result = build(rng)
        lines = list(result.lines()) if isinstance(result, Script) else result
        title = build.__doc__.splitlines()[0].rstrip(".").lower()
        header = [
            rule,
            f"// {name}.hex : {title}",
            rule,
            f"// Generated by: {command}",
            "// Do not edit; rerun the command to change it.",
        ]
        with open(os.path.join(out, f"{name}.hex"), "w") as handle:
            handle.write("\n".join(header + lines) + "\n")
        print(f"{name}.hex: {len(lines)} lines")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the bench's test cases")
    cases.add_argument("--out", default="tests/cases")
    cases.add_argument("--seed", type=int, default=1)
    show = commands.add_parser("hash", help="print the filter indices and buckets of a key")
    show.add_argument("key")
    args = parser.parse_args(argv)

    if args.command == "cases":
        command = f"python3 model/fse_model.py cases --out {args.out} --seed {args.seed}"
        write_cases(args.out, args.seed, command)
    else:
        key = int(args.key, 0) & KEY_MASK
        print(f"hash     {hash_bits(key):022x}")
        print("filter   " + " ".join(f"{i:04x}" for i in filter_indices(key)))
        print("buckets  " + " ".join(f"{b:02x}" for b in buckets(key)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
