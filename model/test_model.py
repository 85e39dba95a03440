#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py : self-test of the builder reference model
# ---------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bvh_model as model
import make_cases as cases


def children(node):
    words = [node & ((1 << 128) - 1), node >> 128]
    return [(model.unpack_bounds(word), word >> 96) for word in words]


def point_leaves(keys):
    leaves = []
    for number, key in enumerate(keys):
        bounds = cases.point_bounds(key)
        leaves.append((key, bounds, number))
    return leaves


def leaf(id):
    return model.LEAF_FLAG | id


# ---------------------------------------------------------------------------
# Hilbert curve
# ---------------------------------------------------------------------------

def test_table_is_permutation():
    for row in model.HILBERT_TABLE:
        assert sorted(digit for digit, _ in row) == list(range(8))


def test_neighbouring_cells():
    cells = [model.hilbert_point(key, 3) for key in range(8 ** 3)]
    assert len(set(cells)) == 8 ** 3
    for a, b in zip(cells, cells[1:]):
        assert sum(abs(p - q) for p, q in zip(a, b)) == 1, (a, b)


def test_inverse_walk():
    generator = random.Random(7)
    for _ in range(2000):
        key = generator.getrandbits(model.KEY_BITS)
        assert model.hilbert_key(*model.hilbert_point(key)) == key


def test_point_primitive_quantizes_exactly():
    header = model.Header((0, 0, 0), (32768, 32768, 32768), 1)
    assert model.scale_factors(header) == (512, 512, 512)
    for key in (0, 1, 4, 0x3FFF_FFFF, 0x1234_5678):
        bounds = cases.point_bounds(key)
        assert model.primitive_key(bounds, header.minimum, model.scale_factors(header)) == key


# ---------------------------------------------------------------------------
# Quantization
# ---------------------------------------------------------------------------

def test_quantization_limits():
    assert model.scale_factor(0) == 0
    assert model.scale_factor(1) == 65535
    assert model.scale_factor(256) == 65535
    assert model.scale_factor(257) == (1 << 24) // 257
    assert model.quantize_axis(5, 5, 10, 1000) == 0
    assert model.quantize_axis(0xFFFF, 0xFFFF, 0, 65535) == 1023
    assert model.quantize_axis(100, 200, 7, 0) == 0


# ---------------------------------------------------------------------------
# Sort slice
# ---------------------------------------------------------------------------

def test_sort_is_stable():
    generator = random.Random(3)
    for buckets in (32, 64, 128):
        records = [(generator.choice((5, 5, 9, 1 << 29)), index) for index in range(300)]
        result = model.slice_sort(records, buckets)
        assert result.run == sorted(records, key=lambda record: record[0])


def test_scatter_conflict_rule():
    # Two buckets of equal even size interleaved: every pair lands in one bank
    records = [(number & 1, number) for number in range(8)]
    _, stalls = model.scatter_pass(records, 0, 64)
    assert stalls == 4

    same_bucket = [(3, number) for number in range(8)]
    _, stalls = model.scatter_pass(same_bucket, 0, 64)
    assert stalls == 0

    _, stalls = model.scatter_pass([(0, 0), (1, 1), (1, 2)], 0, 64)
    assert stalls == 0


def test_merge_ties_by_slice():
    runs = [[(4, 0)], [(4, 64)], [(3, 128)], []]
    assert model.merge(runs) == [(3, 128), (4, 0), (4, 64)]


# ---------------------------------------------------------------------------
# Emitter
# ---------------------------------------------------------------------------

def test_worked_examples():
    nodes = model.emit(point_leaves([4, 4, 4])).nodes
    assert [ref for _, ref in children(nodes[0])] == [leaf(1), leaf(2)]
    assert [ref for _, ref in children(nodes[1])] == [leaf(0), 0]

    nodes = model.emit(point_leaves([4, 4, 5])).nodes
    assert [ref for _, ref in children(nodes[0])] == [leaf(0), leaf(1)]
    assert [ref for _, ref in children(nodes[1])] == [0, leaf(2)]


def test_single_primitive():
    nodes = model.emit(point_leaves([9])).nodes
    assert len(nodes) == 1
    (_, left), (bounds, right) = children(nodes[0])
    assert left == leaf(0)
    assert right == model.EMPTY_REF and bounds == (0,) * 6


def check_tree(leaves, nodes):
    count = len(leaves)
    assert len(nodes) == max(1, count - 1)
    bounds_of = {}
    seen_leaves = []
    used_nodes = set()

    for number, node in enumerate(nodes):
        union = None
        for bounds, ref in children(node):
            if ref == model.EMPTY_REF:
                continue
            if ref & model.LEAF_FLAG:
                seen_leaves.append(ref & 0x7FFF_FFFF)
                expected = leaves[ref & 0x7FFF_FFFF][1]
            else:
                assert ref < number and ref not in used_nodes
                used_nodes.add(ref)
                expected = bounds_of[ref]
            assert bounds == expected
            union = bounds if union is None else model.union(union, bounds)
        bounds_of[number] = union

    assert sorted(seen_leaves) == list(range(count))
    assert used_nodes == set(range(len(nodes) - 1))


def test_random_trees():
    generator = random.Random(11)
    for count in (1, 2, 3, 17, 40, 200, 2048):
        keys = sorted(generator.choice((generator.getrandbits(30), 4)) for _ in range(count))
        leaves = []
        for number, key in enumerate(keys):
            lo = [generator.randrange(0x8000) for _ in range(3)]
            hi = [value + generator.randrange(0x8000) for value in lo]
            leaves.append((key, tuple(lo + hi), number))
        check_tree(leaves, model.emit(leaves).nodes)


def test_deep_stack():
    keys = sorted([7] * 40 + [1 << 29, 3 << 28] + list(range(100, 140)))
    result = model.emit(point_leaves(keys))
    check_tree(point_leaves(keys), result.nodes)
    assert sum(result.closes) == len(keys) - 1


def test_forced_close():
    # Split levels 29 down to 10 fill the stack, so records 16 to 19 each force one close
    keys = cases.chain_keys(21)
    result = model.emit(point_leaves(keys))
    check_tree(point_leaves(keys), result.nodes)
    assert result.closes == [0] * 16 + [1] * 4 + [16]
    assert model.emit_cycles(result.closes) == 20 + 6


# ---------------------------------------------------------------------------
# Batch time
# ---------------------------------------------------------------------------

def test_batch_time():
    for name, beats in (("emitter", cases.emitter_pattern_beats()),
                        ("workload", cases.workload_beats())):
        result = model.run_stream(beats)
        assert len(result.batches) == 1
        batch = result.batches[0]
        assert len(batch.primitives) == 2048
        assert batch.cycles < 6200, (name, batch.cycles)


def test_stream_framing():
    header = model.make_header((0, 0, 0), (32768,) * 3, 2)
    bad = model.make_header((0, 0, 0), (32768,) * 3, 0)
    primitive = model.make_primitive(cases.point_bounds(5), 1)
    beats = [(0, primitive), (1, bad), (0, primitive), (1, header), (0, primitive), (1, header)]
    result = model.run_stream(beats)
    assert result.rejects == 1 and result.frame_errors == 1
    assert len(result.batches) == 1 and len(result.nodes) == 1
    assert result.nodes[0][0] and result.nodes[0][1]


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
            print(f"pass  {test.__name__}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL  {test.__name__}  {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
