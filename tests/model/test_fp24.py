"""FP24 arithmetic tests"""

import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fp24
from fp24 import RD, RU, RZ

TWO = Fraction(2)
SMALLEST = TWO ** -126
LARGEST = (2 - TWO ** -15) * TWO ** 127


def value(encoding):
    """Value of an FP24 encoding, read straight from its fields."""
    biased = (encoding >> 15) & 0xFF
    if biased == 0:
        return Fraction(0)
    magnitude = (1 + Fraction(encoding & 0x7FFF, 1 << 15)) * TWO ** (biased - 127)
    return -magnitude if encoding >> 23 else magnitude


def reference(exact, mode):
    """Round an exact value by the rules of the specification."""
    exact = Fraction(exact)
    if exact == 0:
        return Fraction(0)
    magnitude = abs(exact)
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while TWO ** (power + 1) <= magnitude:
        power += 1
    while TWO ** power > magnitude:
        power -= 1
    unit = TWO ** (power - 15)
    steps = magnitude / unit
    up = (mode == RU and exact > 0) or (mode == RD and exact < 0)
    rounded = (math.ceil(steps) if up else math.floor(steps)) * unit
    if rounded > LARGEST:
        rounded = LARGEST
    if rounded < SMALLEST:
        return Fraction(0)
    return -rounded if exact < 0 else rounded


def random_encoding(rng, low=1, high=254):
    return rng.getrandbits(1) << 23 | rng.randint(low, high) << 15 | rng.getrandbits(15)


def check(result, exact, mode):
    assert (result >> 15) & 0xFF != 255, hex(result)
    assert result != 0x800000 and not ((result >> 15) & 0xFF == 0 and result != 0), hex(result)
    assert value(result) == reference(exact, mode), (hex(result), exact, mode)


# Conversion

def test_from_fp32_exact_and_directed():
    cases = [
        (0x3F800000, RZ, 0x3F8000), (0x3F800000, RD, 0x3F8000), (0x3F800000, RU, 0x3F8000),
        (0x3F800001, RZ, 0x3F8000), (0x3F800001, RD, 0x3F8000), (0x3F800001, RU, 0x3F8001),
        (0xBF800001, RZ, 0xBF8000), (0xBF800001, RD, 0xBF8001), (0xBF800001, RU, 0xBF8000),
        (0x3FFFFFFF, RU, 0x400000), (0x3FFFFFFF, RZ, 0x3FFFFF), (0xBFFFFFFF, RD, 0xC00000),
        (0x00800000, RZ, 0x008000), (0x00800001, RU, 0x008001),
        (0x7F7FFFFF, RU, 0x7F7FFF), (0x7F7FFFFF, RZ, 0x7F7FFF), (0xFF7FFFFF, RD, 0xFF7FFF),
    ]
    for bits, mode, expected in cases:
        assert fp24.from_fp32(bits, mode) == expected, (hex(bits), mode)


def test_from_fp32_zero_subnormal_infinity_nan():
    for bits in (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000):
        for mode in fp24.MODES:
            assert fp24.from_fp32(bits, mode) == 0, hex(bits)
    for mode in fp24.MODES:
        assert fp24.from_fp32(0x7F800000, mode) == 0x7F7FFF
        assert fp24.from_fp32(0xFF800000, mode) == 0xFF7FFF
        assert fp24.from_fp32(0x7FC00000, mode) == 0x7F7FFF
        assert fp24.from_fp32(0xFFC00001, mode) == 0xFF7FFF


def test_from_fp32_random_against_reference():
    rng = random.Random(11)
    for _ in range(20000):
        bits = rng.getrandbits(1) << 31 | rng.randint(1, 254) << 23 | rng.getrandbits(23)
        mode = rng.choice(fp24.MODES)
        check(fp24.from_fp32(bits, mode), fp24.fp32_value(bits), mode)


def test_inverse_direction():
    assert fp24.inverse_direction(0x7F800000) == (fp24.ONE, True)
    assert fp24.inverse_direction(0xFF800000) == (fp24.ONE, True)
    assert fp24.inverse_direction(0x7FC00000) == (fp24.ONE, True)
    assert fp24.inverse_direction(0xFFFFFFFF) == (fp24.ONE, True)
    assert fp24.inverse_direction(0x40000000) == (0x400000, False)
    assert fp24.inverse_direction(0xBE800000) == (0xBE8000, False)
    assert fp24.inverse_direction(0x3EAAAAAB) == (0x3EAAAA, False)
    assert fp24.inverse_direction(0xBEAAAAAB) == (0xBEAAAA, False)
    assert fp24.inverse_direction(0x80000000) == (0, False)
    assert fp24.inverse_direction(0x7F7FFFFF) == (0x7F7FFF, False)


def test_tmax_conversion():
    assert fp24.tmax_from_fp32(0x3F800001) == 0x3F8001
    assert fp24.tmax_from_fp32(0x3F800000) == 0x3F8000
    assert fp24.tmax_from_fp32(0xBF800000) == 0
    assert fp24.tmax_from_fp32(0x80000000) == 0
    assert fp24.tmax_from_fp32(0xFF800000) == 0
    assert fp24.tmax_from_fp32(0xFFC00000) == 0
    assert fp24.tmax_from_fp32(0x7F800000) == 0x7F7FFF
    assert fp24.tmax_from_fp32(0x7FC00000) == 0x7F7FFF
    assert fp24.tmax_from_fp32(0x00000001) == 0


# Operations

def test_subtraction_corners():
    one = fp24.ONE
    assert fp24.sub(one, one, RD) == 0
    assert fp24.sub(0xBF8000, 0xBF8000, RU) == 0
    assert fp24.sub(one, 0x3F8001, RZ) == 0xB80000
    assert fp24.sub(0, one, RU) == 0xBF8000
    assert fp24.sub(one, 0, RD) == one
    assert fp24.sub(0x7F7FFF, 0xFF7FFF, RZ) == 0x7F7FFF
    assert fp24.sub(0xFF7FFF, 0x7F7FFF, RU) == 0xFF7FFF
    tiny = 0x358000
    assert value(tiny) == TWO ** -20
    assert fp24.sub(one, tiny, RZ) == 0x3F7FFF
    assert fp24.sub(one, tiny, RD) == 0x3F7FFF
    assert fp24.sub(one, tiny, RU) == 0x3F8000
    assert fp24.sub(0x010000, 0x008000, RZ) == 0x008000
    assert fp24.sub(0x008001, 0x008000, RZ) == 0


def test_multiplication_corners():
    assert fp24.mul(0x7F7FFF, 0x400000, RZ) == 0x7F7FFF
    assert fp24.mul(0x7F7FFF, 0xC00000, RU) == 0xFF7FFF
    small = 0x0D8000
    assert value(small) == TWO ** -100
    assert fp24.mul(small, 0x308000, RU) == 0
    assert fp24.mul(small | 0x800000, 0x308000, RD) == 0
    assert fp24.mul(0x3F8000, 0, RU) == 0
    assert fp24.mul(0xBF8000, 0, RD) == 0
    assert fp24.mul(0x3FC000, 0x3FC000, RZ) == 0x401000


def test_underflow_after_rounding():
    # Find two significands whose product lies just under a power of two
    target = 1 << 31
    pair = None
    for first in range(46341, 65536):
        second = -(-(target - (1 << 15)) // first)
        product = first * second
        if second < 1 << 16 and target - (1 << 15) < product < target and product % (1 << 15):
            pair = first, second
            break
    assert pair is not None
    a = 64 << 15 | (pair[0] - (1 << 15))
    b = 63 << 15 | (pair[1] - (1 << 15))
    exact = value(a) * value(b)
    assert SMALLEST - TWO ** -142 < exact < SMALLEST
    assert fp24.mul(a, b, RU) == 0x008000
    assert fp24.mul(a, b, RZ) == 0
    assert fp24.mul(a, b, RD) == 0
    assert fp24.mul(a | 0x800000, b, RD) == 0x808000
    assert fp24.mul(a | 0x800000, b, RU) == 0


def test_operations_random_against_reference():
    rng = random.Random(12)
    for _ in range(6000):
        a = random_encoding(rng)
        b = random_encoding(rng) if rng.random() < 0.5 else a ^ rng.getrandbits(4)
        if rng.random() < 0.05:
            b = 0
        mode = rng.choice(fp24.MODES)
        check(fp24.sub(a, b, mode), value(a) - value(b), mode)
        check(fp24.mul(a, b, mode), value(a) * value(b), mode)
        q = rng.randrange(256)
        check(fp24.plane(a, q, b, mode), value(a) + q * value(b), mode)


def test_operations_near_range_ends():
    rng = random.Random(13)
    for _ in range(4000):
        a = random_encoding(rng, 1, 4) if rng.random() < 0.5 else random_encoding(rng, 250, 254)
        b = random_encoding(rng, 1, 140)
        mode = rng.choice(fp24.MODES)
        check(fp24.sub(a, b, mode), value(a) - value(b), mode)
        check(fp24.mul(a, b, mode), value(a) * value(b), mode)
        q = rng.randrange(256)
        check(fp24.plane(a, q, b, mode), value(a) + q * value(b), mode)


def test_scale():
    assert fp24.scale(fp24.ONE, 127) == 0x7F0000
    assert fp24.scale(fp24.ONE, 0x7F) == 0x7F0000
    assert fp24.scale(fp24.ONE, -1) == 0x3F0000
    assert fp24.scale(fp24.ONE, 0xFF) == 0x3F0000
    assert fp24.scale(fp24.ONE, -127) == 0
    assert fp24.scale(fp24.ONE, -126) == 0x008000
    assert fp24.scale(fp24.ONE, 0x80) == 0
    assert fp24.scale(0x3FC000, 127) == 0x7F4000
    assert fp24.scale(0x7F0000, 1) == 0x7F7FFF
    assert fp24.scale(0xFF0000, 1) == 0xFF7FFF
    assert fp24.scale(0xBFC001, -3) == 0xBE4001
    assert fp24.scale(0, 5) == 0
    rng = random.Random(14)
    for _ in range(3000):
        k = random_encoding(rng)
        e = rng.randint(-128, 127)
        check(fp24.scale(k, e), value(k) * TWO ** e, RZ)


def test_plane():
    minus_five = fp24.from_fp32(fp24.fp32_bits(-5.0), RZ)
    assert fp24.plane(minus_five, 2, fp24.ONE, RD) == fp24.from_fp32(fp24.fp32_bits(-3.0), RZ)
    assert fp24.plane(minus_five, 8, fp24.ONE, RU) == fp24.from_fp32(fp24.fp32_bits(3.0), RZ)
    assert fp24.plane(minus_five, 5, fp24.ONE, RD) == 0
    assert fp24.plane(minus_five, 0, fp24.ONE, RU) == minus_five
    assert fp24.plane(0, 0, 0, RD) == 0
    third = 0x3EAAAA
    assert fp24.plane(fp24.ONE, 1, third, RD) == 0x3FAAAA
    assert fp24.plane(fp24.ONE, 3, third, RU) == 0x400000
    assert fp24.plane(fp24.ONE, 3, third, RD) == 0x3FFFFF
    exact = 1 + 3 * value(third)
    assert value(fp24.plane(fp24.ONE, 3, third, RD)) < exact < value(0x400000)


def test_comparison():
    order = [0xFF7FFF, 0xBF8001, 0xBF8000, 0x808000, 0, 0x008000, 0x3F8000, 0x3F8001, 0x7F7FFF]
    for i, a in enumerate(order):
        for j, b in enumerate(order):
            assert fp24.less_equal(a, b) == (i <= j), (hex(a), hex(b))
            assert fp24.less(a, b) == (i < j)
    assert fp24.less_equal(0x800000, 0) and fp24.less_equal(0, 0x800000)
    assert fp24.to_fraction(0x3FC000) == Fraction(3, 2)
    assert fp24.to_fraction(0x800000) == 0


def test_from_fraction():
    rng = random.Random(15)
    for _ in range(3000):
        exact = Fraction(rng.randint(-10 ** 12, 10 ** 12), rng.randint(1, 10 ** 12))
        exact *= TWO ** rng.randint(-140, 140)
        mode = rng.choice(fp24.MODES)
        check(fp24.from_fraction(exact, mode), exact, mode)


if __name__ == "__main__":
    import runner
    runner.main(["test_fp24"])
