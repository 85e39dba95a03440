#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py : writes the test cases from the reference model
# ---------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bvh_model as model

CASE_DIR   = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
MAX_ID     = 0x7FFF_FFFF
UNIT_MAX   = (32768, 32768, 32768)
UNIT_MIN   = (0, 0, 0)
UNIT_SCALE = (512, 512, 512)


# ---------------------------------------------------------------------------
# Primitives for chosen keys
# ---------------------------------------------------------------------------

def point_bounds(key):
    point = model.hilbert_point(key)
    return tuple(32 * q for q in point) * 2


def box_bounds(key, generator):
    # The centroid sum must stay in [64 q, 64 q + 63] to quantize to q at scale 512
    lo = []
    hi = []
    for q in model.hilbert_point(key):
        radius = generator.randrange(min(32 * q, 2000) + 1)
        excess = generator.randrange(64)
        lo.append(32 * q - radius)
        hi.append(32 * q + radius + excess)
    return tuple(lo + hi)


def random_ids(count, generator):
    ids = generator.sample(range(1, MAX_ID), count)
    if count >= 2:
        places = generator.sample(range(count), 2)
        ids[places[0]] = 0
        ids[places[1]] = MAX_ID
    return ids


def slice_index(slice_number, position):
    return (position // 64) * 256 + slice_number * 64 + position % 64


def interleave(per_slice):
    """Places slice s's k-th key at the index that the deal sends to slice s."""
    count = sum(len(keys) for keys in per_slice)
    keys = [None] * count
    for slice_number, slice_keys in enumerate(per_slice):
        for position, key in enumerate(slice_keys):
            keys[slice_index(slice_number, position)] = key
    assert None not in keys
    return keys


# ---------------------------------------------------------------------------
# Beats
# ---------------------------------------------------------------------------

def header_beat(minimum, maximum, count):
    return (1, model.make_header(minimum, maximum, count))


def primitive_beat(bounds, id):
    return (0, model.make_primitive(bounds, id))


def key_batch(keys, generator, points=False):
    beats = [header_beat(UNIT_MIN, UNIT_MAX, len(keys))]
    ids = random_ids(len(keys), generator)
    for key, id in zip(keys, ids):
        bounds = point_bounds(key) if points else box_bounds(key, generator)
        beats.append(primitive_beat(bounds, id))
    return beats


def random_bounds(generator, zero_extent=()):
    minimum = []
    maximum = []
    for axis in range(3):
        low = generator.randrange(0, 40000)
        extent = 0 if axis in zero_extent else generator.randrange(1, 65536 - low)
        minimum.append(low)
        maximum.append(low + extent)
    return tuple(minimum), tuple(maximum)


def random_box(minimum, maximum, generator, spill=0):
    lo = []
    hi = []
    for axis in range(3):
        low = max(0, minimum[axis] - spill)
        high = min(0xFFFF, maximum[axis] + spill)
        centre = generator.randint(low, high)
        size = generator.randrange(1 + (high - low) // 16)
        lo.append(max(low, centre - size))
        hi.append(min(high, centre + generator.randrange(size + 1)))
    return tuple(lo + hi)


def random_batch(count, generator, zero_extent=(), spill=0, bounds=None):
    minimum, maximum = bounds or random_bounds(generator, zero_extent)
    beats = [header_beat(minimum, maximum, count)]
    ids = random_ids(count, generator)
    for id in ids:
        beats.append(primitive_beat(random_box(minimum, maximum, generator, spill), id))
    return beats


# ---------------------------------------------------------------------------
# Scatter patterns
# ---------------------------------------------------------------------------

def conflict_digits(count, low, high):
    """Two buckets interleaved, so each pair's destinations share bit 0."""
    return [low if t % 2 == 0 else high for t in range(count)]


def pair_digits(count, buckets):
    """Both records of each pair in one bucket, the buckets taken in turn."""
    return [buckets[(t // 2) % len(buckets)] for t in range(count)]


def random_pair_digits(count, generator, buckets):
    pairs = [generator.choice(buckets) for _ in range((count + 1) // 2)]
    return [pairs[t // 2] for t in range(count)]


def mixed_digits(count, generator, low, high, pair_buckets):
    half = count // 2
    digits = conflict_digits(half, low, high)
    return digits + random_pair_digits(count - half, generator, pair_buckets)


def crafted_keys(count, patterns, buckets=model.DEFAULT_BUCKETS):
    """Chooses each record's digit by its read position in every pass."""
    width = model.digit_width(buckets)
    order = list(range(count))
    keys = [0] * count
    for pass_number, pattern in enumerate(patterns):
        digits = pattern(pass_number)
        for position, record in enumerate(order):
            keys[record] |= digits[position] << (width * pass_number)
        order = [record for _, _, record in sorted(
            (digits[position], position, record) for position, record in enumerate(order))]
    return [key & ((1 << model.KEY_BITS) - 1) for key in keys]


def conflict_slice_keys(variant, generator, count=512):
    passes = model.pass_count(model.DEFAULT_BUCKETS)
    if variant == 0:
        pattern = lambda p: conflict_digits(count, 3 + p, 40 + p)
    elif variant == 1:
        pattern = lambda p: mixed_digits(count, generator, 1, 2, list(range(20, 28)))
    elif variant == 2:
        pattern = lambda p: mixed_digits(count, generator, 50, 61, list(range(0, 12)))
    else:
        pattern = lambda p: (conflict_digits(count, 9, 33) if p % 2 == 0 else
                             pair_digits(count, list(range(10, 30))))
    return crafted_keys(count, [pattern] * passes)


# ---------------------------------------------------------------------------
# Top cases
# ---------------------------------------------------------------------------

def workload_beats():
    generator = random.Random(1001)
    return random_batch(2048, generator)


def sizes_beats():
    generator = random.Random(1002)
    beats = []
    for count in (1, 2, 3, 64, 65, 2048):
        batch = random_batch(count, generator)
        if count == 1:
            batch[1] = primitive_beat(model.parse_primitive(batch[1][1]).bounds, MAX_ID)
        beats += batch
    return beats


def emitter_pattern_keys():
    keys = []
    for group in range(256):
        for member in range(8):
            run = ((1 << member) - 1) << (7 - member)
            keys.append((group << 22) | (run << 15))
    return keys


def emitter_pattern_beats():
    generator = random.Random(1003)
    keys = emitter_pattern_keys()
    generator.shuffle(keys)
    return key_batch(keys, generator)


def chain_keys(length):
    return [sum(1 << (29 - bit) for bit in range(step)) for step in range(length)]


def emitter_beats():
    generator = random.Random(1004)
    beats = []
    beats += key_batch([4, 4, 4], generator, points=True)
    beats += key_batch([4, 4, 5], generator, points=True)
    beats += key_batch([4, 4], generator, points=True)
    beats += key_batch(chain_keys(21), generator)
    beats += key_batch([77] * 40, generator)
    beats += key_batch(chain_keys(14) + [chain_keys(14)[-1]] * 10 + [(1 << 30) - 1] * 3, generator)
    beats += emitter_pattern_beats()
    return beats


def merge_beats():
    generator = random.Random(1005)
    beats = []

    ordered = [sorted(generator.sample(range(s << 28, (s + 1) << 28), 512)) for s in range(4)]
    for keys in ordered:
        generator.shuffle(keys)
    beats += key_batch(interleave(ordered), generator)

    alternating = [[4 * position + s for position in range(512)] for s in range(4)]
    beats += key_batch(interleave(alternating), generator)

    tied = [[position * 1000 for position in range(64)] for _ in range(4)]
    beats += key_batch(interleave(tied), generator)
    return beats


def framing_beats():
    generator = random.Random(1006)
    junk = lambda count: [(0, generator.getrandbits(127)) for _ in range(count)]
    beats = []
    beats += junk(3)
    beats += [header_beat((0, 0, 0), (100, 100, 100), 0)] + junk(2)
    beats += [header_beat((0, 0, 0), (100, 100, 100), 2049)] + junk(4)
    beats += [header_beat((0, 0, 0), (100, 100, 100), 4095)]
    beats += [header_beat((10, 500, 10), (100, 499, 100), 5)] + junk(5)
    beats += [header_beat((0, 0, 0), (0, 0, 0), 1)]
    beats += [primitive_beat((0, 0, 0, 0, 0, 0), 3)]

    batch = random_batch(12, generator)
    batch[6] = header_beat((1, 2, 3), (40000, 50000, 60000), 9)
    beats += batch

    beats += junk(2)
    beats += random_batch(20, generator)
    beats += random_batch(33, generator)
    return beats


def random_beats():
    generator = random.Random(1007)
    beats = []
    for number in range(9):
        count = generator.randint(1, 300)
        zero_extent = {0: (), 1: (0,), 2: (1, 2), 3: (0, 1, 2)}.get(number % 5, ())
        spill = 0 if number % 3 == 0 else generator.choice((500, 5000, 65535))
        beats += random_batch(count, generator, zero_extent, spill)
    beats += random_batch(300, generator, spill=20000)
    return beats


def conflict_beats():
    generator = random.Random(1008)
    per_slice = [conflict_slice_keys(variant, generator) for variant in range(4)]
    return key_batch(interleave(per_slice), generator)


def narrow_beats():
    generator = random.Random(1010)
    beats = []
    extents = [((1000, 20000, 300), (1001, 20256, 557), 5, 0),
               ((7, 0, 0), (207, 0, 65535), 12, 40),
               ((65000, 100, 9000), (65002, 355, 9040), 30, 300),
               ((0, 60000, 1234), (256, 60001, 1364), 70, 0)]
    for minimum, maximum, count, spill in extents:
        beats += random_batch(count, generator, spill=spill, bounds=(minimum, maximum))
    return beats


def small_beats():
    generator = random.Random(1009)
    beats = []
    for _ in range(4):
        beats += random_batch(generator.randint(5, 40), generator)
    return beats


# ---------------------------------------------------------------------------
# Slice cases
# ---------------------------------------------------------------------------

def point_inputs(keys, slice_number=0):
    return [(slice_index(slice_number, k), point_bounds(key)) for k, key in enumerate(keys)]


def unit_batch(keys, slice_number=0):
    return (UNIT_MIN, UNIT_SCALE, point_inputs(keys, slice_number))


def header_batch(minimum, maximum, boxes, slice_number=0):
    header = model.Header(minimum, maximum, len(boxes))
    inputs = [(slice_index(slice_number, k), box) for k, box in enumerate(boxes)]
    return (minimum, model.scale_factors(header), inputs)


def random_keys(count, generator):
    return [generator.getrandbits(model.KEY_BITS) for _ in range(count)]


def slice_random_batches():
    generator = random.Random(2001)
    minimum, maximum = random_bounds(generator)
    boxes = [random_box(minimum, maximum, generator) for _ in range(512)]
    return [unit_batch(random_keys(512, generator), 1), header_batch(minimum, maximum, boxes, 2)]


def slice_sizes_batches():
    generator = random.Random(2002)
    return [unit_batch(random_keys(count, generator), count % 4)
            for count in (0, 1, 2, 63, 64, 65, 511, 512)]


def slice_equal_batches():
    generator = random.Random(2003)
    base = generator.getrandbits(model.KEY_BITS)
    batches = [unit_batch([base] * 512)]
    for digit in (0, 2, 4):
        mask = 63 << (6 * digit)
        keys = [(base & ~mask) | (generator.getrandbits(6) << (6 * digit)) for _ in range(512)]
        batches.append(unit_batch(keys, 3))
    return batches


def slice_conflict_batches():
    generator = random.Random(2004)
    passes = model.pass_count(model.DEFAULT_BUCKETS)
    pairs = lambda p: random_pair_digits(512, generator, list(range(64)))
    one_bucket = lambda p: pair_digits(512, [17])
    batches = [unit_batch(crafted_keys(512, [pairs] * passes)),
               unit_batch(crafted_keys(512, [one_bucket] * passes))]
    for variant in range(4):
        batches.append(unit_batch(conflict_slice_keys(variant, generator), variant))
    batches.append(unit_batch(conflict_slice_keys(0, generator, 300)))
    return batches


def slice_quantize_batches():
    generator = random.Random(2005)
    batches = []

    minimum, maximum = (1000, 2000, 3000), (9000, 10000, 11000)
    boxes = [random_box(minimum, maximum, generator, spill=65535) for _ in range(60)]
    boxes += [(0, 0, 0, 0, 0, 0), (0xFFFF,) * 6, (0, 0, 0, 999, 1999, 2999)]
    batches.append(header_batch(minimum, maximum, boxes))

    minimum, maximum = (5000, 0, 7000), (5000, 65535, 7000)
    boxes = [random_box((0, 0, 0), (65535, 65535, 65535), generator) for _ in range(40)]
    batches.append(header_batch(minimum, maximum, boxes, 1))

    minimum, maximum = (30000, 40000, 100), (30100, 40001, 356)
    boxes = [random_box(minimum, maximum, generator, spill=300) for _ in range(40)]
    batches.append(header_batch(minimum, maximum, boxes, 2))

    minimum, maximum = (0, 0, 0xFFFF), (0xFFFF, 0xFFFF, 0xFFFF)
    boxes = [(0xFFFF,) * 6, (0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF)]
    boxes += [random_box((0xF000,) * 3, (0xFFFF,) * 3, generator) for _ in range(30)]
    batches.append(header_batch(minimum, maximum, boxes, 3))

    boxes = [random_box((0, 0, 0), (64, 64, 64), generator) for _ in range(30)]
    boxes += [(0xFFFF,) * 6]
    inputs = [(slice_index(0, k), box) for k, box in enumerate(boxes)]
    batches.append(((0, 0, 0), (0xFFFF, 0xFFFF, 0xFFFF), inputs))
    return batches


def slice_small_batches():
    generator = random.Random(2006)
    batches = []
    for number in range(4):
        minimum, maximum = random_bounds(generator)
        boxes = [random_box(minimum, maximum, generator) for _ in range(generator.randint(10, 40))]
        batches.append(header_batch(minimum, maximum, boxes, number))
    return batches


# ---------------------------------------------------------------------------
# Writers
# ---------------------------------------------------------------------------

def write_lines(name, lines):
    with open(os.path.join(CASE_DIR, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def pack_fields(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * position)
    return word


def write_top(name, beats):
    result = model.run_stream(beats)
    assert result.pending == 0, name

    write_lines(f"top_{name}.prim.hex", [f"{first:01x}{data:032x}" for first, data in beats])
    write_lines(f"top_{name}.node.hex",
                [f"{first | (last << 1):01x}{data:064x}" for first, last, data in result.nodes])

    batch_lines = []
    for batch in result.batches:
        fields = [len(batch.primitives), len(batch.nodes)] + batch.stalls + [batch.cycles]
        batch_lines.append(f"{pack_fields(fields, 32):056x}")
    write_lines(f"top_{name}.batch.hex", batch_lines)

    info = [len(beats), len(result.nodes), len(result.batches), result.rejects]
    write_lines(f"top_{name}.info.hex", [f"{value:08x}" for value in info])
    return result


def write_slice(name, batches):
    cfg_lines = []
    in_lines = []
    run_lines = []
    info_lines = []
    for origin, scale, inputs in batches:
        cfg = (len(inputs) << 96) | (pack_fields(scale, 16) << 48) | pack_fields(origin, 16)
        cfg_lines.append(f"{cfg:028x}")

        records = []
        for index, bounds in inputs:
            in_lines.append(f"{(index << 96) | model.pack_bounds(bounds):027x}")
            records.append((model.primitive_key(bounds, origin, scale), index))

        result = model.slice_sort(records)
        run_lines += [f"{(index << 30) | key:011x}" for key, index in result.run]
        info_lines.append(f"{result.stalls:08x}")

    for suffix, lines in (("cfg", cfg_lines), ("in", in_lines), ("run", run_lines), ("info", info_lines)):
        write_lines(f"slice_{name}.{suffix}.hex", lines)
    return batches


# ---------------------------------------------------------------------------
# Case list
# ---------------------------------------------------------------------------

TOP_CASES = [
    ("workload", workload_beats,  "one full batch of random boxes, IDs 0 and 0x7FFFFFFF, the sustained workload"),
    ("sizes",    sizes_beats,     "back-to-back batches of 1, 2, 3, 64, 65 and 2048 primitives"),
    ("emitter",  emitter_beats,   "equal keys, forced closes at the stack depth, grouped 2048 key pattern"),
    ("merge",    merge_beats,     "one run winning 512 records in a row, alternating runs, equal keys across slices"),
    ("framing",  framing_beats,   "discarded beats, rejected headers, prim_first during ingest, clean batches after"),
    ("random",   random_beats,    "random counts and bounds, zero extents, primitives outside the batch bounds"),
    ("conflict", conflict_beats,  "scatter conflicts and same-bucket pairs in every slice"),
    ("small",    small_beats,     "short batches for reset and test-port runs"),
    ("narrow",   narrow_beats,    "short batches with extents of 0 to 257 and 65535, saturated scales"),
]

SLICE_CASES = [
    ("random",   slice_random_batches,   "512 random keys, then 512 random boxes"),
    ("sizes",    slice_sizes_batches,    "batches of 0, 1, 2, 63, 64, 65, 511 and 512 keys"),
    ("equal",    slice_equal_batches,    "all keys equal, then keys equal but for one digit"),
    ("conflict", slice_conflict_batches, "same-bucket pairs, one bucket, interleaved conflicting buckets"),
    ("quantize", slice_quantize_batches, "clamping, zero extent, saturated scale, coordinates at 0xFFFF"),
    ("small",    slice_small_batches,    "short batches for reset and memory-port runs"),
]


def main():
    global CASE_DIR
    if len(sys.argv) > 1:
        CASE_DIR = sys.argv[1]
    os.makedirs(CASE_DIR, exist_ok=True)
    index = ["# generated by model/make_cases.py from the reference model"]

    for name, beats, note in TOP_CASES:
        result = write_top(name, beats())
        figures = ", ".join(f"{len(b.primitives)}/{b.cycles}/{max(b.stalls)}" for b in result.batches)
        print(f"top_{name:10s} count/cycles/stalls {figures}")
        index.append(f"top_{name:12s}{note}")

    for name, batches, note in SLICE_CASES:
        write_slice(name, batches())
        index.append(f"slice_{name:10s}{note}")

    write_lines("index.txt", index)


if __name__ == "__main__":
    main()
