"""FP24 arithmetic

Values are 24-bit ints.  The range is checked after rounding, so a result
that rounds up to 2^-126 stays normal instead of flushing to +0.
"""

from fractions import Fraction
import struct

RZ = "RZ"
RD = "RD"
RU = "RU"
MODES = (RZ, RD, RU)

ZERO = 0x000000
ONE = 0x3F8000
MAX_POSITIVE = 0x7F7FFF
MAX_NEGATIVE = 0xFF7FFF

FRACTION_BITS = 15
BIAS = 127


def is_zero(a):
    return (a >> 15) & 0xFF == 0


def sign(a):
    return (a >> 23) & 1


def exponent(a):
    return (a >> 15) & 0xFF


def _decode(a):
    # Return (signed integer significand, power of two) with a = n * 2^x.
    biased = exponent(a)
    if biased == 0:
        return 0, 0
    if biased == 255:
        raise ValueError("FP24 exponent 255 is never produced: 0x%06x" % a)
    significand = (1 << FRACTION_BITS) | (a & 0x7FFF)
    if sign(a):
        significand = -significand
    return significand, biased - BIAS - FRACTION_BITS


def round_scaled(n, x, mode):
    """Round the exact value n * 2^x (n an int) to FP24 in the given mode."""
    if mode not in MODES:
        raise ValueError("unknown rounding mode %r" % (mode,))
    if n == 0:
        return ZERO
    negative = n < 0
    magnitude = -n if negative else n

    # Keep 16 significant bits
    shift = magnitude.bit_length() - (FRACTION_BITS + 1)
    if shift > 0:
        kept = magnitude >> shift
        inexact = magnitude & ((1 << shift) - 1) != 0
        away = (mode == RU and not negative) or (mode == RD and negative)
        if inexact and away:
            kept += 1
            if kept == 1 << (FRACTION_BITS + 1):
                kept >>= 1
                shift += 1
    else:
        kept = magnitude << -shift

    # Check the range after rounding
    biased = x + shift + FRACTION_BITS + BIAS
    if biased >= 255:
        return MAX_NEGATIVE if negative else MAX_POSITIVE
    if biased <= 0:
        return ZERO
    return (negative << 23) | (biased << FRACTION_BITS) | (kept & 0x7FFF)


def from_fraction(value, mode):
    """Round an exact rational (Fraction, int) to FP24."""
    value = Fraction(value)
    if value == 0:
        return ZERO
    numerator, denominator = value.numerator, value.denominator

    # Scale so that the quotient keeps at least 18 bits, then fold the
    # remainder into a sticky bit below them
    x = numerator.bit_length() - denominator.bit_length() - 20
    if x >= 0:
        quotient, remainder = divmod(abs(numerator), denominator << x)
    else:
        quotient, remainder = divmod(abs(numerator) << -x, denominator)
    quotient = (quotient << 1) | (remainder != 0)
    if numerator < 0:
        quotient = -quotient
    return round_scaled(quotient, x - 1, mode)


def to_fraction(a):
    n, x = _decode(a)
    return Fraction(n) * Fraction(2) ** x


def to_float(a):
    n, x = _decode(a)
    return float(n) * 2.0 ** x


def key(a):
    """Integer that orders FP24 values exactly like their values."""
    if is_zero(a):
        return 0
    if exponent(a) == 255:
        raise ValueError("FP24 exponent 255 is never produced: 0x%06x" % a)
    return -(a & 0x7FFFFF) if sign(a) else a & 0x7FFFFF


def less_equal(a, b):
    return key(a) <= key(b)


def less(a, b):
    return key(a) < key(b)


def maximum(a, b):
    return b if key(b) > key(a) else a


def minimum(a, b):
    return b if key(b) < key(a) else a


def from_fp32(bits, mode):
    """Convert FP32 bits; zero and subnormals give +0, infinity and NaN
    the largest finite value of their sign."""
    bits &= 0xFFFFFFFF
    negative = bits >> 31
    biased = (bits >> 23) & 0xFF
    if biased == 0:
        return ZERO
    if biased == 255:
        return MAX_NEGATIVE if negative else MAX_POSITIVE
    significand = (1 << 23) | (bits & 0x7FFFFF)
    return round_scaled(-significand if negative else significand, biased - 150, mode)


def inverse_direction(bits):
    """Return (k, parallel) for an FP32 inverse direction."""
    if (bits >> 23) & 0xFF == 255:
        return ONE, True
    return from_fp32(bits, RZ), False


def tmax_from_fp32(bits):
    value = from_fp32(bits, RU)
    return ZERO if sign(value) else value


def sub(a, b, mode):
    na, xa = _decode(a)
    nb, xb = _decode(b)
    if na == 0:
        return round_scaled(-nb, xb, mode)
    if nb == 0:
        return round_scaled(na, xa, mode)
    x = min(xa, xb)
    return round_scaled((na << (xa - x)) - (nb << (xb - x)), x, mode)


def add(a, b, mode):
    na, xa = _decode(a)
    nb, xb = _decode(b)
    if na == 0:
        return round_scaled(nb, xb, mode)
    if nb == 0:
        return round_scaled(na, xa, mode)
    x = min(xa, xb)
    return round_scaled((na << (xa - x)) + (nb << (xb - x)), x, mode)


def mul(a, b, mode):
    na, xa = _decode(a)
    nb, xb = _decode(b)
    return round_scaled(na * nb, xa + xb, mode)


def scale(k, e):
    """k * 2^e for an 8-bit two's complement e, exact within the range."""
    if e >= 128:
        e -= 256
    n, x = _decode(k)
    return round_scaled(n, x + e, RZ)


def plane(d, q, s, mode):
    """d + q * s for an offset q of 0 to 255, rounded once."""
    nd, xd = _decode(d)
    ns, xs = _decode(s)
    ns *= q
    if ns == 0:
        return round_scaled(nd, xd, mode)
    if nd == 0:
        return round_scaled(ns, xs, mode)
    x = min(xd, xs)
    return round_scaled((nd << (xd - x)) + (ns << (xs - x)), x, mode)


def fp32_bits(value):
    """FP32 bits of a Python float, rounded to nearest."""
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000


def fp32_value(bits):
    """Exact value of finite FP32 bits as a Fraction."""
    bits &= 0xFFFFFFFF
    biased = (bits >> 23) & 0xFF
    if biased == 255:
        raise ValueError("FP32 infinity or NaN: 0x%08x" % bits)
    if biased == 0:
        significand, x = bits & 0x7FFFFF, -149
    else:
        significand, x = (1 << 23) | (bits & 0x7FFFFF), biased - 150
    value = Fraction(significand) * Fraction(2) ** x
    return -value if bits >> 31 else value
