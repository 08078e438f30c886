"""Node format and layout"""

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import bvh
import fp24
import make_cases
from bvh import Leaf, Node


def scene(seed, count=300, jitter=True):
    rng = random.Random(seed)
    boxes = make_cases.triangle_boxes(rng, count, 4, 6.0, 0.8)
    return bvh.build(boxes, jitter=jitter), rng


def test_planes_enclose_children():
    for seed in (41, 42):
        root, rng = scene(seed)
        bvh.layout_sequential(root, 0x4000)
        bvh.image_of(root, rng)
        for node in bvh.nodes_of(root):
            for axis in range(3):
                origin = fp24.fp32_value(node.origin_bits[axis])
                converted = fp24.to_fraction(fp24.from_fp32(node.origin_bits[axis], fp24.RZ))
                step = Fraction(2) ** node.exponents[axis]
                for child, planes in zip(node.children, node.planes):
                    if child is None:
                        continue
                    for base in (origin, converted):
                        assert base + planes[axis] * step <= child.lo[axis]
                        assert base + planes[axis + 3] * step >= child.hi[axis]


def test_encode_decode():
    root, rng = scene(43, 60)
    bvh.layout_sequential(root, 0x4000)
    image = bvh.image_of(root, rng)
    memory = bvh.Memory(image)
    for node in bvh.nodes_of(root):
        beats = [image[node.address // 16 + beat] for beat in range(4)]
        assert beats[0] >> 96 == 0 and beats[1] >> 120 == 0
        assert (beats[2] >> 48) & 0xFFFF == 0 and (beats[3] >> 48) & 0xFFFF == 0
        assert beats[2] >> 112 == 0 and beats[3] >> 112 == 0
        decoded = memory.node(node.address)
        assert decoded.address == node.address and decoded.child_base == node.child_base
        assert decoded.child_base % 64 == 0 and decoded.child_base < bvh.ADDRESS_LIMIT
        assert decoded.types == tuple(node.child_type(i) for i in range(4))
        assert decoded.origin_bits == node.origin_bits
        assert decoded.exponents == tuple(e & 0xFF for e in node.exponents)
        assert decoded.planes == tuple(tuple(p) for p in node.planes)
        for index, child in enumerate(node.children):
            if child is not None:
                assert child.address == node.child_base + 64 * index


def test_unique_line_layout():
    root, rng = scene(44, 600)
    nodes = bvh.nodes_of(root)
    weights = {id(node): rng.randint(1, 50) for node in nodes}
    bvh.layout_unique_lines(root, 0x8000, weights)
    addresses = [node.address for node in nodes]
    keys = [bvh.line_key(address) for address in addresses]
    assert len(set(keys)) == len(keys)
    records = [child.address for node in nodes for child in node.children if child is not None]
    assert len(set(records + [root.address])) == len(records) + 1
    assert max(records) < bvh.ADDRESS_LIMIT


def test_claimed_box():
    inner = Node([Leaf((0, 0, 0), (4, 4, 4))], claim=((10, 0, 0), (12, 4, 4)))
    assert inner.lo == (10, 0, 0) and inner.inner_lo == (0, 0, 0)
    root = Node([inner])
    bvh.layout_sequential(root, 0x1000)
    bvh.image_of(root)
    assert root.planes[0][0] == 0 and inner.planes[0][3] > 0


if __name__ == "__main__":
    import runner
    runner.main(["test_bvh"])
