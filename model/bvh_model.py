# ---------------------------------------------------------------------------
# bvh_model.py : reference model of the Bittern-BVH builder
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

MAX_COUNT        = 2048
SLICES           = 4
CHUNK            = 64
KEY_BITS         = 30
KEY_LEVELS       = 10
STACK_DEPTH      = 16
CLOSES_PER_CYCLE = 3
LEAF_FLAG        = 0x8000_0000
EMPTY_REF        = 0x7FFF_FFFF
FLUSH_LEVEL      = KEY_BITS
DEFAULT_BUCKETS  = 64

HEADER_CYCLES    = 24
DRAIN_CYCLES     = 12
TURNAROUND       = 16
OUTPUT_CYCLES    = 22

# (digit, next state) for each state and octant o = x + 2 y + 4 z
HILBERT_TABLE = [
    [(0, 1), (7, 2), (1, 3), (6, 4), (3, 5), (4, 5), (2, 3), (5, 4)],
    [(0, 3), (3, 6), (7, 7), (4, 6), (1, 0), (2, 0), (6, 8), (5, 8)],
    [(4, 9), (7, 4), (3, 9), (0, 10), (5, 0), (6, 0), (2, 8), (1, 8)],
    [(0, 0), (1, 1), (3, 10), (2, 1), (7, 11), (6, 9), (4, 10), (5, 9)],
    [(6, 2), (7, 0), (5, 2), (4, 7), (1, 6), (0, 11), (2, 6), (3, 7)],
    [(2, 7), (5, 10), (3, 0), (4, 0), (1, 7), (6, 10), (0, 9), (7, 6)],
    [(2, 11), (1, 11), (5, 5), (6, 5), (3, 1), (0, 4), (4, 1), (7, 10)],
    [(4, 4), (5, 1), (7, 8), (6, 1), (3, 4), (2, 9), (0, 5), (1, 9)],
    [(6, 7), (1, 10), (7, 1), (0, 2), (5, 7), (2, 10), (4, 11), (3, 11)],
    [(6, 11), (5, 11), (1, 5), (2, 5), (7, 3), (4, 2), (0, 7), (3, 2)],
    [(2, 2), (3, 3), (1, 2), (0, 8), (5, 6), (4, 3), (6, 6), (7, 5)],
    [(4, 8), (3, 8), (5, 3), (2, 4), (7, 9), (0, 6), (6, 3), (1, 4)],
]

# (octant, next state) for each state and digit
HILBERT_INVERSE = [
    {digit: (octant, following) for octant, (digit, following) in enumerate(row)}
    for row in HILBERT_TABLE
]


# ---------------------------------------------------------------------------
# Beats and fields
# ---------------------------------------------------------------------------

@dataclass
class Header:
    minimum: tuple
    maximum: tuple
    count: int


@dataclass
class Primitive:
    bounds: tuple
    id: int


def field16(word, position):
    return (word >> (16 * position)) & 0xFFFF


def unpack_bounds(word):
    return tuple(field16(word, k) for k in range(6))


def pack_bounds(bounds):
    word = 0
    for k, value in enumerate(bounds):
        word |= (value & 0xFFFF) << (16 * k)
    return word


def parse_header(data):
    bounds = unpack_bounds(data)
    return Header(bounds[0:3], bounds[3:6], (data >> 96) & 0xFFF)


def make_header(minimum, maximum, count):
    return pack_bounds(tuple(minimum) + tuple(maximum)) | ((count & 0xFFF) << 96)


def parse_primitive(data):
    return Primitive(unpack_bounds(data), (data >> 96) & 0x7FFF_FFFF)


def make_primitive(bounds, id):
    return pack_bounds(bounds) | ((id & 0x7FFF_FFFF) << 96)


def header_error(header):
    count_bad = header.count < 1 or header.count > MAX_COUNT
    bounds_bad = any(lo > hi for lo, hi in zip(header.minimum, header.maximum))
    return count_bad, bounds_bad


# ---------------------------------------------------------------------------
# Key generation
# ---------------------------------------------------------------------------

def scale_factor(extent):
    if extent == 0:
        return 0
    return min(65535, (1 << 24) // extent)


def scale_factors(header):
    return tuple(scale_factor(hi - lo) for lo, hi in zip(header.minimum, header.maximum))


def quantize_axis(lo, hi, minimum, scale):
    centroid = lo + hi
    offset = 0 if centroid < 2 * minimum else centroid - 2 * minimum
    return min(1023, (offset * scale) >> 15)


def quantize(bounds, origin, scale):
    return tuple(quantize_axis(bounds[a], bounds[a + 3], origin[a], scale[a]) for a in range(3))


def hilbert_key(x, y, z, levels=KEY_LEVELS):
    state = 0
    key = 0
    for level in range(levels - 1, -1, -1):
        octant = ((x >> level) & 1) | (((y >> level) & 1) << 1) | (((z >> level) & 1) << 2)
        digit, state = HILBERT_TABLE[state][octant]
        key = (key << 3) | digit
    return key


def hilbert_point(key, levels=KEY_LEVELS):
    state = 0
    x = y = z = 0
    for level in range(levels - 1, -1, -1):
        digit = (key >> (3 * level)) & 7
        octant, state = HILBERT_INVERSE[state][digit]
        x |= (octant & 1) << level
        y |= ((octant >> 1) & 1) << level
        z |= ((octant >> 2) & 1) << level
    return x, y, z


def primitive_key(bounds, origin, scale):
    return hilbert_key(*quantize(bounds, origin, scale))


# ---------------------------------------------------------------------------
# Sort slice
# ---------------------------------------------------------------------------

@dataclass
class SliceResult:
    run: list
    stalls: int


def digit_width(buckets):
    assert buckets in (32, 64, 128)
    return buckets.bit_length() - 1


def pass_count(buckets):
    width = digit_width(buckets)
    return -(-KEY_BITS // width)


def bucket_offsets(digits, buckets):
    histogram = [0] * buckets
    for digit in digits:
        histogram[digit] += 1
    offsets = []
    total = 0
    for count in histogram:
        offsets.append(total)
        total += count
    return offsets


def scatter_pass(source, pass_number, buckets):
    width = digit_width(buckets)
    digits = [(key >> (width * pass_number)) & (buckets - 1) for key, _ in source]
    offsets = bucket_offsets(digits, buckets)
    destination = [None] * len(source)
    stalls = 0

    for first in range(0, len(source), 2):
        addresses = []
        for address in range(first, min(first + 2, len(source))):
            target = offsets[digits[address]]
            offsets[digits[address]] += 1
            destination[target] = source[address]
            addresses.append(target)
        if len(addresses) == 2 and (addresses[0] & 1) == (addresses[1] & 1):
            stalls += 1

    return destination, stalls


def slice_sort(records, buckets=DEFAULT_BUCKETS):
    buffer = list(records)
    stalls = 0
    for pass_number in range(pass_count(buckets)):
        buffer, pass_stalls = scatter_pass(buffer, pass_number, buckets)
        stalls += pass_stalls
    return SliceResult(buffer, stalls)


# ---------------------------------------------------------------------------
# Deal and merge
# ---------------------------------------------------------------------------

def slice_of(index):
    return (index // CHUNK) % SLICES


def deal(keys):
    slices = [[] for _ in range(SLICES)]
    for index, key in enumerate(keys):
        slices[slice_of(index)].append((key, index))
    return slices


def merge(runs):
    tagged = []
    for slice_number, run in enumerate(runs):
        for position, (key, index) in enumerate(run):
            tagged.append((key, slice_number, position, index))
    tagged.sort()
    return [(key, index) for key, _, _, index in tagged]


# ---------------------------------------------------------------------------
# Emitter
# ---------------------------------------------------------------------------

@dataclass
class Entry:
    bounds: tuple
    ref: int
    level: int


@dataclass
class EmitResult:
    nodes: list
    closes: list


def split_level(a, b):
    return (a ^ b).bit_length() - 1


def union(a, b):
    return tuple(min(a[k], b[k]) for k in range(3)) + tuple(max(a[k], b[k]) for k in range(3, 6))


def child_word(entry):
    return pack_bounds(entry.bounds) | (entry.ref << 96)


def node_word(left, right):
    return child_word(left) | (child_word(right) << 128)


def close(left, right, nodes):
    nodes.append(node_word(left, right))
    return Entry(union(left.bounds, right.bounds), len(nodes) - 1, right.level)


def emit(leaves):
    """leaves: (key, bounds, id) in merged order."""
    if len(leaves) == 1:
        _, bounds, id = leaves[0]
        empty = Entry((0,) * 6, EMPTY_REF, FLUSH_LEVEL)
        return EmitResult([node_word(Entry(bounds, LEAF_FLAG | id, FLUSH_LEVEL), empty)], [1])

    nodes = []
    closes = []
    stack = []
    for i, (key, bounds, id) in enumerate(leaves):
        last = i == len(leaves) - 1
        right = FLUSH_LEVEL if last else split_level(key, leaves[i + 1][0])
        current = Entry(bounds, LEAF_FLAG | id, right)
        count = 0

        while stack and stack[-1].level < current.level:
            current = close(stack.pop(), current, nodes)
            count += 1

        if not last and len(stack) == STACK_DEPTH:
            current = close(stack.pop(), current, nodes)
            count += 1

        if not last:
            stack.append(current)
        closes.append(count)

    return EmitResult(nodes, closes)


def emit_cycles(closes):
    return sum(max(1, -(-count // CLOSES_PER_CYCLE)) for count in closes)


# ---------------------------------------------------------------------------
# Batch
# ---------------------------------------------------------------------------

@dataclass
class BatchResult:
    header: Header
    primitives: list
    keys: list
    runs: list
    stalls: list
    merged: list
    nodes: list
    closes: list
    cycles: int


def batch_cycles(count, slice_counts, closes, buckets=DEFAULT_BUCKETS):
    largest = max(slice_counts)
    sort = pass_count(buckets) * (-(-largest // 2) + TURNAROUND)
    return HEADER_CYCLES + count + DRAIN_CYCLES + sort + emit_cycles(closes) + OUTPUT_CYCLES


def build_batch(header, primitives, buckets=DEFAULT_BUCKETS):
    origin = header.minimum
    scale = scale_factors(header)
    keys = [primitive_key(p.bounds, origin, scale) for p in primitives]

    results = [slice_sort(records, buckets) for records in deal(keys)]
    runs = [result.run for result in results]
    merged = merge(runs)

    leaves = [(key, primitives[index].bounds, primitives[index].id) for key, index in merged]
    emitted = emit(leaves)

    cycles = batch_cycles(len(primitives), [len(run) for run in runs], emitted.closes, buckets)
    return BatchResult(header, primitives, keys, runs, [r.stalls for r in results],
                       merged, emitted.nodes, emitted.closes, cycles)


# ---------------------------------------------------------------------------
# Primitive stream
# ---------------------------------------------------------------------------

@dataclass
class StreamResult:
    batches: list = field(default_factory=list)
    rejects: int = 0
    frame_errors: int = 0
    discarded: int = 0
    nodes: list = field(default_factory=list)
    pending: int = 0


def run_stream(beats, buckets=DEFAULT_BUCKETS):
    """beats: (first, data) in link order. nodes: (first, last, data)."""
    result = StreamResult()
    header = None
    primitives = []

    for first, data in beats:
        if header is None:
            if not first:
                result.discarded += 1
                continue
            candidate = parse_header(data)
            if any(header_error(candidate)):
                result.rejects += 1
                continue
            header = candidate
            primitives = []
            continue

        if first:
            result.frame_errors += 1
        primitives.append(parse_primitive(data))
        if len(primitives) < header.count:
            continue

        batch = build_batch(header, primitives, buckets)
        result.batches.append(batch)
        for number, node in enumerate(batch.nodes):
            result.nodes.append((number == 0, number == len(batch.nodes) - 1, node))
        header = None

    if header is not None:
        result.pending = len(primitives)
    return result
