"""Binary32 operators of the solver lane, on uint32 bit patterns.

Round to nearest even, subnormal inputs read as zero of their sign, results
that are tiny before rounding flushed to zero of their sign, and one
canonical NaN.
"""

import math
import struct

NAN = 0x7FC00000
PINF = 0x7F800000
NINF = 0xFF800000
ONE = 0x3F800000
HALF_ONE = 0x3F000000

_MIN_NORMAL = 2.0 ** -126
_float = struct.Struct("<f")
_word = struct.Struct("<I")


def to_float(bits):
    """Value of a bit pattern as a Python float (subnormals read as signed zero)."""
    if bits & 0x7F800000 == 0:
        return -0.0 if bits & 0x80000000 else 0.0
    return _float.unpack(_word.pack(bits & 0xFFFFFFFF))[0]


def is_nan(bits):
    return bits & 0x7F800000 == 0x7F800000 and bits & 0x007FFFFF != 0


def is_finite(bits):
    return bits & 0x7F800000 != 0x7F800000


def _round(value):
    # value is the float64 result of a product or sum of two binary32 values
    if value != value:
        return NAN
    if value != 0.0 and -_MIN_NORMAL < value < _MIN_NORMAL:
        return 0x80000000 if value < 0.0 else 0
    try:
        return _word.unpack(_float.pack(value))[0]
    except OverflowError:
        return NINF if value < 0.0 else PINF


def from_float(value):
    """Binary32 pattern of a Python float, with the lane's rounding and flushing."""
    return _round(float(value))


def MUL(a, b):
    if is_nan(a) or is_nan(b):
        return NAN
    return _round(to_float(a) * to_float(b))


def ADD(a, b):
    if is_nan(a) or is_nan(b):
        return NAN
    return _round(to_float(a) + to_float(b))


def SUB(a, b):
    return ADD(a, b ^ 0x80000000)


def SMUL(a, b):
    return MUL(a & 0xFFFFF000, b & 0xFFFFF000)


def HALF(x):
    if is_nan(x):
        return NAN
    exponent = (x >> 23) & 0xFF
    if exponent == 255:
        return x
    if exponent <= 1:
        return x & 0x80000000
    return x - 0x00800000


def TWICE(x):
    if is_nan(x):
        return NAN
    exponent = (x >> 23) & 0xFF
    if exponent == 255:
        return x
    if exponent == 0:
        return x & 0x80000000
    if exponent == 254:
        return (x & 0x80000000) | PINF
    return x + 0x00800000


def ABS(x):
    if is_nan(x):
        return NAN
    if x & 0x7F800000 == 0:
        return 0
    return x & 0x7FFFFFFF


def LESS(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return to_float(a) < to_float(b)


# seed tables

def rsqrt_entry(index):
    """(T1m, T3m) bit patterns for table index {k, frac[22:16]}."""
    k = index >> 7
    fraction = index & 0x7F
    radicand = (2 ** k) * (257 + 2 * fraction)
    # m = radicand / 256, so 1024 / sqrt(m) = 16384 / sqrt(radicand)
    y = int(math.floor(16384.0 / math.sqrt(radicand) + 0.5))
    while (2 * y - 1) ** 2 * radicand > 4 * 16384 ** 2:
        y -= 1
    while (2 * y + 1) ** 2 * radicand <= 4 * 16384 ** 2:
        y += 1
    assert 512 <= y <= 1024
    t1m = from_float(1.5 * y / 1024.0)
    t3m = from_float(float(y ** 3) / 2.0 ** 30)
    return t1m, t3m


def recip_entry(index):
    """(Tm, T2m) bit patterns for table index frac[22:15]."""
    # m = (513 + 2i) / 512, so 2048 / m = 2^20 / (513 + 2i), never a tie
    divisor = 513 + 2 * index
    y = (2 ** 21 + divisor) // (2 * divisor)
    assert 1024 <= y <= 2048
    return from_float(2.0 * y / 2048.0), from_float(float(y * y) / 2.0 ** 22)


RSQRT_TABLE = [rsqrt_entry(i) for i in range(256)]
RECIP_TABLE = [recip_entry(i) for i in range(256)]


def _scale(bits, shift):
    # exponent adjust of a normal pattern by 2^shift, saturating to inf or zero
    exponent = ((bits >> 23) & 0xFF) + shift
    sign = bits & 0x80000000
    if exponent > 254:
        return sign | PINF
    if exponent < 1:
        return sign
    return sign | (exponent << 23) | (bits & 0x007FFFFF)


def rsqrt_seed(x):
    """(T1, T3) with T1 = 1.5 y0 and T3 = y0^3, y0 close to 1/sqrt(x)."""
    if is_nan(x):
        return NAN, NAN
    if x & 0x7F800000 == 0:
        return PINF, PINF
    if x & 0x80000000:
        return NAN, NAN
    if x == PINF:
        return 0, 0
    exponent = ((x >> 23) & 0xFF) - 127
    k = exponent & 1
    j = (exponent - k) >> 1
    t1m, t3m = RSQRT_TABLE[(k << 7) | ((x >> 16) & 0x7F)]
    return _scale(t1m, -j), _scale(t3m, -3 * j)


def recip_seed(x):
    """(T, T2) with T = 2 y0 and T2 = y0^2, y0 close to 1/x."""
    if is_nan(x):
        return NAN, NAN
    sign = x & 0x80000000
    if x & 0x7F800000 == 0:
        return sign | PINF, PINF
    if x & 0x7FFFFFFF == PINF:
        return sign, 0
    exponent = ((x >> 23) & 0xFF) - 127
    tm, t2m = RECIP_TABLE[(x >> 15) & 0xFF]
    return sign | _scale(tm, -exponent), _scale(t2m, -2 * exponent)


def rsqrt(a):
    """One refined reciprocal square root, as the node update forms it."""
    t1, t3 = rsqrt_seed(a)
    return SUB(t1, MUL(HALF(a), t3))


def recip(d):
    """One refined reciprocal, as the node update forms it."""
    t, t2 = recip_seed(d)
    return SUB(t, MUL(d, t2))


def hexword(bits):
    return "%08x" % bits
