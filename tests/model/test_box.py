"""Box test examples"""

import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import bvh
import fp24
from traverse import Ray, RayTerms, box_test, child_interval, node_setup

INFINITY = 0x7F800000
NAN = 0x7FC00000


def f(value):
    return fp24.fp32_bits(value)


def number(value):
    """FP24 encoding of a value that FP24 holds exactly."""
    encoding = fp24.from_fraction(Fraction(value), fp24.RZ)
    assert fp24.to_fraction(encoding) == Fraction(value)
    return encoding


def node(children, origin=(0.0, 0.0, 0.0), exponents=(0, 0, 0), base=0x2000, address=0x1000):
    """Decoded node from (type, (lo x, lo y, lo z, hi x, hi y, hi z)) pairs."""
    beat0 = base | address << 64
    beat1 = 0
    for axis in range(3):
        beat1 |= f(origin[axis]) << (32 * axis) | (exponents[axis] & 0xFF) << (96 + 8 * axis)
    words = [0, 0, 0, 0]
    for index, (kind, planes) in enumerate(children):
        beat0 |= kind << (32 + 8 * index)
        words[index] = bvh.plane_word(planes)
    beats = [beat0, beat1, words[0] | words[1] << 64, words[2] | words[3] << 64]
    decoded = bvh.decode(beats)
    assert decoded.address == address and decoded.child_base == base
    return decoded


def terms(origin, inverse, tmax=INFINITY):
    return RayTerms(Ray(0, [f(v) if isinstance(v, float) else v for v in origin],
                        [f(v) if isinstance(v, float) else v for v in inverse], tmax))


def test_axis_parallel_worked_example():
    # Origin x 5 with direction 0 in x, child spanning 2 to 8 on x
    box = node([(bvh.LEAF, (2, 0, 0, 8, 4, 4))])
    ray = terms((5.0, -1.0, 2.0), (INFINITY, 1.0, INFINITY))
    assert ray.parallel == (True, False, True)
    assert ray.inverse[0] == fp24.ONE
    starts, steps = node_setup(box, ray)
    assert starts[0] == number(-5) and steps[0] == fp24.ONE
    hit, entry, exit_ = child_interval(box.planes[0], starts, steps, ray, ray.tmax)
    assert hit and entry == number(1) and exit_ == number(5)
    assert box_test(box, ray, ray.tmax) == [(number(1), 0, bvh.LEAF)]


def test_axis_parallel_slab_edges():
    box = node([(bvh.LEAF, (2, 0, 0, 8, 4, 4))])
    for x, inside in ((2.0, True), (8.0, True), (1.5, False), (8.5, False), (9.0, False)):
        for marker in (INFINITY, 0xFF800000, NAN):
            ray = terms((x, -1.0, 2.0), (marker, 1.0, INFINITY))
            assert bool(box_test(box, ray, ray.tmax)) == inside, (x, hex(marker))


def test_every_axis_parallel():
    box = node([(bvh.LEAF, (2, 0, 0, 8, 4, 4)), (bvh.LEAF, (9, 0, 0, 12, 4, 4))])
    ray = terms((5.0, 1.0, 1.0), (INFINITY, INFINITY, INFINITY))
    assert box_test(box, ray, ray.tmax) == [(0, 0, bvh.LEAF)]


def test_negative_inverse_direction_swaps_planes():
    box = node([(bvh.LEAF, (2, 0, 0, 8, 4, 4))])
    ray = terms((10.0, 1.0, 1.0), (-1.0, INFINITY, INFINITY))
    starts, steps = node_setup(box, ray)
    assert starts[0] == number(10) and steps[0] == number(-1)
    hit, entry, exit_ = child_interval(box.planes[0], starts, steps, ray, ray.tmax)
    assert hit and entry == number(2) and exit_ == number(8)


def test_origin_inside_gives_entry_zero():
    box = node([(bvh.LEAF, (2, 0, 0, 8, 4, 4)), (bvh.INTERNAL, (0, 0, 0, 9, 9, 9))])
    ray = terms((3.0, 1.0, 1.0), (1.0, 1.0, 1.0))
    hits = box_test(box, ray, ray.tmax)
    assert hits == [(0, 0, bvh.LEAF), (0, 1, bvh.INTERNAL)]


def test_tmax_limit_is_inclusive():
    box = node([(bvh.LEAF, (4, 0, 0, 8, 4, 4))])
    for tmax, hit in ((4.0, True), (3.9990234375, False), (100.0, True), (-1.0, False)):
        ray = terms((0.0, 1.0, 1.0), (1.0, INFINITY, INFINITY), f(tmax))
        assert bool(box_test(box, ray, ray.tmax)) == hit, tmax
    ray = terms((5.0, 1.0, 1.0), (1.0, INFINITY, INFINITY), f(-1.0))
    assert box_test(box, ray, ray.tmax) == [(0, 0, bvh.LEAF)]


def test_scale_and_origin():
    # Planes at 16 + 2q on x and 0.25q on y
    box = node([(bvh.LEAF, (4, 8, 0, 6, 16, 4))], origin=(16.0, 0.0, 0.0), exponents=(1, -2, 0))
    ray = terms((0.0, 3.0, 1.0), (0.5, INFINITY, INFINITY))
    starts, steps = node_setup(box, ray)
    assert starts[0] == number(8) and steps[0] == number(1) and steps[1] == number(0.25)
    hits = box_test(box, ray, ray.tmax)
    assert hits == [(number(12), 0, bvh.LEAF)]
    ray = terms((0.0, 4.25, 1.0), (0.5, INFINITY, INFINITY))
    assert box_test(box, ray, ray.tmax) == []


def test_directed_rounding_of_planes():
    # k = 1/3 truncated, so the near plane rounds down and the far one up
    box = node([(bvh.LEAF, (1, 0, 0, 3, 4, 4))])
    ray = terms((0.0, 1.0, 1.0), (0x3EAAAAAB, INFINITY, INFINITY))
    k = fp24.to_fraction(0x3EAAAA)
    starts, steps = node_setup(box, ray)
    near = fp24.plane(starts[0], 1, steps[0], fp24.RD)
    far = fp24.plane(starts[0], 3, steps[0], fp24.RU)
    assert fp24.to_fraction(near) == k
    assert fp24.to_fraction(far) >= 3 * k and fp24.to_fraction(far) - 3 * k < Fraction(1, 1 << 15)
    hit, entry, exit_ = child_interval(box.planes[0], starts, steps, ray, ray.tmax)
    assert hit and entry == near and exit_ == far


def test_types_and_order():
    same = (2, 0, 0, 8, 4, 4)
    box = node([(bvh.RESERVED, same), (bvh.INTERNAL, same), (bvh.EMPTY, same), (bvh.LEAF, same)])
    ray = terms((0.0, 1.0, 1.0), (1.0, INFINITY, INFINITY))
    assert box_test(box, ray, ray.tmax) == [(number(2), 1, bvh.INTERNAL), (number(2), 3, bvh.LEAF)]
    box = node([(bvh.LEAF, (6, 0, 0, 8, 4, 4)), (bvh.LEAF, (2, 0, 0, 8, 4, 4)),
                (bvh.INTERNAL, (6, 0, 0, 7, 4, 4)), (bvh.INTERNAL, (3, 0, 0, 4, 4, 4))])
    assert [hit[1] for hit in box_test(box, ray, ray.tmax)] == [1, 3, 0, 2]


def test_threshold_is_strict():
    box = node([(bvh.LEAF, (2, 0, 0, 8, 4, 4)), (bvh.LEAF, (3, 0, 0, 8, 4, 4)),
                (bvh.LEAF, (0, 0, 0, 8, 4, 4))])
    ray = terms((-1.0, 1.0, 1.0), (1.0, INFINITY, INFINITY))
    three = number(3) & 0x7FFFFF
    assert [hit[1] for hit in box_test(box, ray, ray.tmax, three)] == [1]
    assert [hit[1] for hit in box_test(box, ray, ray.tmax, 0)] == [2, 0, 1]
    assert [hit[1] for hit in box_test(box, ray, ray.tmax, number(1) & 0x7FFFFF)] == [0, 1]


def test_exact_box_against_fractions():
    import random
    rng = random.Random(21)
    for _ in range(300):
        planes = [rng.randrange(128) for _ in range(3)]
        planes += [planes[a] + rng.randrange(128) for a in range(3)]
        origin = tuple(float(rng.randint(-64, 64)) for _ in range(3))
        exponents = tuple(rng.randint(-3, 3) for _ in range(3))
        box = node([(bvh.LEAF, tuple(planes))], origin=origin, exponents=exponents)
        start = tuple(float(rng.randint(-300, 300)) for _ in range(3))
        inverse = tuple(rng.choice([1.0, -1.0, 2.0, -0.5, 0.25]) for _ in range(3))
        ray = terms(start, inverse)
        low = []
        high = []
        for axis in range(3):
            step = Fraction(2) ** exponents[axis]
            near = (origin[axis] + planes[axis] * step - start[axis]) * Fraction(inverse[axis])
            far = (origin[axis] + planes[axis + 3] * step - start[axis]) * Fraction(inverse[axis])
            low.append(min(near, far))
            high.append(max(near, far))
        entry = max([Fraction(0)] + low)
        hit = entry <= min(high)
        hits = box_test(box, ray, ray.tmax)
        assert bool(hits) == hit
        if hit:
            assert fp24.to_fraction(hits[0][0]) == entry


if __name__ == "__main__":
    import runner
    runner.main(["test_box"])
