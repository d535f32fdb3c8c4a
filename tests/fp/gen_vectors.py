#!/usr/bin/env python3
"""Write the test vectors of the lane's FP32 primitive units.

Expected results come from exact integer arithmetic on the operands, rounded
here by the lane's own rules, so they do not depend on the reference model.
Where model/fp32.py is present every vector is also checked against it.
"""

import argparse
import math
import os
import random
import sys

NAN = 0x7FC00000
PINF = 0x7F800000
SIGN = 0x80000000
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF

UNITS = ("mul", "add", "half", "twice", "less", "rsqrt", "recip")


# exact values

def decode(bits):
    """(sign, significand, exponent) with value significand * 2^exponent, or a class name."""
    sign = bits >> 31
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0xFF:
        return sign, ("nan" if fraction else "inf"), 0
    if field == 0:
        return sign, 0, 0
    return sign, (1 << 23) | fraction, field - 150


def encode(sign, significand, exponent):
    """Round sign * significand * 2^exponent to binary32 by the lane's rules."""
    if significand == 0:
        return sign << 31
    # tininess before rounding: the exact magnitude below 2^-126
    if significand.bit_length() + exponent <= -126:
        return sign << 31
    excess = significand.bit_length() - 24
    if excess > 0:
        kept = significand >> excess
        rest = significand - (kept << excess)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        significand = kept
        exponent += excess
        if significand >> 24:
            significand >>= 1
            exponent += 1
    else:
        significand <<= -excess
        exponent += excess
    field = exponent + 150
    if field > 254:
        return (sign << 31) | PINF
    return (sign << 31) | (field << 23) | (significand & 0x7FFFFF)


def fp_mul(a, b):
    sa, ma, ea = decode(a)
    sb, mb, eb = decode(b)
    sign = sa ^ sb
    if "nan" in (ma, mb):
        return NAN
    if ma == "inf" or mb == "inf":
        if ma == 0 or mb == 0:
            return NAN
        return (sign << 31) | PINF
    return encode(sign, ma * mb, ea + eb)


def fp_add(a, b):
    sa, ma, ea = decode(a)
    sb, mb, eb = decode(b)
    if "nan" in (ma, mb):
        return NAN
    if ma == "inf" and mb == "inf":
        return NAN if sa != sb else (sa << 31) | PINF
    if ma == "inf":
        return (sa << 31) | PINF
    if mb == "inf":
        return (sb << 31) | PINF
    low = min(ea, eb)
    total = (-1) ** sa * (ma << (ea - low)) + (-1) ** sb * (mb << (eb - low))
    if total == 0:
        return SIGN if sa and sb else 0
    return encode(1 if total < 0 else 0, abs(total), low)


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def fp_half(x):
    if is_nan(x):
        return NAN
    field = (x >> 23) & 0xFF
    if field == 0xFF:
        return x
    if field <= 1:
        return x & SIGN
    return x - (1 << 23)


def fp_twice(x):
    if is_nan(x):
        return NAN
    field = (x >> 23) & 0xFF
    if field == 0xFF:
        return x
    if field == 0:
        return x & SIGN
    if field == 0xFE:
        return (x & SIGN) | PINF
    return x + (1 << 23)


def fp_less(a, b):
    if is_nan(a) or is_nan(b):
        return 0
    values = []
    for bits in (a, b):
        sign, significand, exponent = decode(bits)
        if significand == "inf":
            values.append(-math.inf if sign else math.inf)
        else:
            # exact rational compare through integers on a common scale
            values.append((-1) ** sign * significand * 2 ** (exponent + 160) if significand else 0)
    return 1 if values[0] < values[1] else 0


# seed tables from their defining formulas

def rsqrt_table(index):
    k = index >> 7
    fraction = index & 0x7F
    # m = 2^k (257 + 2f) / 256, Y = round(1024 / sqrt(m)) = round(16384 / sqrt(2^k (257 + 2f)))
    radicand = (1 << k) * (257 + 2 * fraction)
    twice_y_floor = math.isqrt((4 * 16384 * 16384) // radicand)
    y = (twice_y_floor + 1) // 2
    assert 512 <= y <= 1024
    t1m = encode(0, 3 * y, -11)
    t3m = encode(0, y ** 3, -30)
    return t1m, t3m


def recip_table(index):
    # m = (513 + 2i) / 512, Y = round(2048 / m) = round(2^20 / (513 + 2i))
    divisor = 513 + 2 * index
    y = ((1 << 21) // divisor + 1) // 2
    assert 1024 <= y <= 2048
    return encode(0, 2 * y, -11), encode(0, y * y, -22)


RSQRT = [rsqrt_table(i) for i in range(256)]
RECIP = [recip_table(i) for i in range(256)]


def scale(bits, shift):
    """Exponent adjust of a positive normal pattern, to +inf above 254 and +0 below 1."""
    field = ((bits >> 23) & 0xFF) + shift
    if field > 254:
        return PINF
    if field < 1:
        return 0
    return (field << 23) | (bits & 0x7FFFFF)


def rsqrt_seed(x):
    field = (x >> 23) & 0xFF
    if is_nan(x):
        return NAN, NAN
    if field == 0:
        return PINF, PINF
    if x >> 31:
        return NAN, NAN
    if field == 0xFF:
        return 0, 0
    unbiased = field - 127
    k = unbiased % 2
    j = (unbiased - k) // 2
    t1m, t3m = RSQRT[(k << 7) | ((x >> 16) & 0x7F)]
    return scale(t1m, -j), scale(t3m, -3 * j)


def recip_seed(x):
    field = (x >> 23) & 0xFF
    sign = x & SIGN
    if is_nan(x):
        return NAN, NAN
    if field == 0:
        return sign | PINF, PINF
    if field == 0xFF:
        return sign, 0
    unbiased = field - 127
    tm, t2m = RECIP[(x >> 15) & 0xFF]
    return sign | scale(tm, -unbiased), scale(t2m, -2 * unbiased)


# operands

def pattern(sign, field, fraction):
    return (sign << 31) | (field << 23) | fraction


SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x00400000, 0x807FFFFF,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000, 0x80FFFFFF,
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3F800001, 0x3FC00000, 0x40000000,
    0x3F000000, 0x33800000, 0x34000000, 0x4B800000, 0x1F800000, 0x1F7FFFFF,
    0x5F800000, 0x5F7FFFFF, 0x7F000000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7EFFFFFF,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,
    0x7FBFFFFF, 0x40490FDB, 0xC0490FDB,
]


def random_word(draw):
    return draw.getrandbits(32)


def random_near(draw, field_low, field_high):
    return pattern(draw.getrandbits(1), draw.randint(field_low, field_high), draw.getrandbits(23))


def with_field(draw, bits, field):
    return (bits & 0x807FFFFF) | (max(0, min(255, field)) << 23)


def carry_pair(draw):
    """Significands whose product rounds up out of its binade, at a random, smallest or largest exponent."""
    while True:
        first = (1 << 23) | draw.getrandbits(23)
        top = 47 + draw.getrandbits(1)
        second = -(-((1 << top) - (1 << (top - 25))) // first)
        if second < (1 << 24) and first * second < (1 << top):
            break
    # exponent fields that put the rounded product at 2^-126 or 2^128, or anywhere
    while True:
        field = draw.randint(1, 254)
        other = draw.choice((draw.randint(1, 254), 127 + 47 - top - field, 381 + 47 - top - field))
        if 1 <= other <= 254:
            break
    return (pattern(draw.getrandbits(1), field, first & 0x7FFFFF),
            pattern(draw.getrandbits(1), other, second & 0x7FFFFF))


def mul_operands(draw, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    # products rounding into the last binade, across the tininess boundary and from the top
    pairs += [(0x3F7FFFFF, 0x00800000), (0xBF7FFFFF, 0x00800000), (0x3F800001, 0x00800000),
              (0x3F7FFFFF, 0x00800001), (0x3FFFFFFF, 0x00400000), (0x3F800000, 0x7F7FFFFF),
              (0x3F800001, 0x7F7FFFFF), (0x40000000, 0x7F000000), (0x3FFFFFFF, 0x7EFFFFFF)]
    kinds = ("bits", "range", "tiny", "huge", "tie", "tie_boundary", "unit", "carry")
    count += len(pairs)
    while len(pairs) < count:
        kind = kinds[len(pairs) % len(kinds)]
        if kind == "bits":
            a, b = random_word(draw), random_word(draw)
        elif kind == "range":
            a, b = random_near(draw, 1, 254), random_near(draw, 1, 254)
        elif kind == "tiny":
            # exponent sum near the smallest normal
            a = random_near(draw, 1, 254)
            b = with_field(draw, random_word(draw), 127 + 1 - ((a >> 23) & 0xFF) + draw.randint(-3, 2))
        elif kind == "huge":
            a = random_near(draw, 1, 254)
            b = with_field(draw, random_word(draw), 127 + 254 - ((a >> 23) & 0xFF) + draw.randint(-2, 2))
        elif kind == "tie":
            # an odd significand times 1.5, 1.25 or 1.75 lands exactly halfway
            a = random_near(draw, 1, 254) | 1
            b = pattern(draw.getrandbits(1), draw.randint(1, 254), draw.choice((0x400000, 0x200000, 0x600000)))
        elif kind == "tie_boundary":
            a = random_near(draw, 1, 254) | 1
            b = with_field(draw, pattern(draw.getrandbits(1), 0, 0x400000), 128 - ((a >> 23) & 0xFF) + draw.randint(-1, 1))
        elif kind == "unit":
            a = pattern(draw.getrandbits(1), draw.randint(1, 254), draw.getrandbits(23))
            b = pattern(draw.getrandbits(1), draw.randint(120, 134), draw.getrandbits(3) << 20)
        else:
            a, b = carry_pair(draw)
        pairs.append((a, b))
    return pairs


def add_operands(draw, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    pairs += [(0x00800001, 0x80800000), (0x80800000, 0x00800001), (0x01000000, 0x80800001),
              (0x01000001, 0x80800000), (0x3F800000, 0x33800000), (0x3F800001, 0x33800000),
              (0x3F800000, 0x33800001), (0x7F7FFFFF, 0x73800000), (0x7F7FFFFF, 0x73800001),
              (0x7F7FFFFF, 0x7F7FFFFF), (0xFF7FFFFF, 0xF3800000), (0x4B800000, 0xBF800000)]
    kinds = ("bits", "range", "near", "cancel", "far", "tie", "small", "top", "carry")
    count += len(pairs)
    while len(pairs) < count:
        kind = kinds[len(pairs) % len(kinds)]
        if kind == "bits":
            a, b = random_word(draw), random_word(draw)
        elif kind == "range":
            a, b = random_near(draw, 1, 254), random_near(draw, 1, 254)
        elif kind == "near":
            # exponent distance 0 to 30, either sign
            a = random_near(draw, 1, 254)
            b = with_field(draw, random_word(draw), ((a >> 23) & 0xFF) + draw.randint(-30, 30))
        elif kind == "cancel":
            # opposite signs, equal or neighbouring exponents, nearly equal significands
            a = random_near(draw, 1, 254)
            b = (a ^ SIGN) + draw.randint(-40, 40)
            if draw.getrandbits(1):
                b = (b & 0xFF800000) | (a & 0x7FFFFF) ^ (draw.getrandbits(23) >> draw.randint(0, 23))
        elif kind == "far":
            a = random_near(draw, 1, 254)
            b = with_field(draw, random_word(draw), ((a >> 23) & 0xFF) - draw.randint(20, 254))
        elif kind == "tie":
            # the smaller operand is half a unit in the last place, or one and a half
            a = random_near(draw, 25, 254)
            distance = draw.choice((24, 25, 23))
            b = pattern(draw.getrandbits(1), ((a >> 23) & 0xFF) - distance, draw.choice((0, 0x400000, 0x200000)))
        elif kind == "small":
            # results near the smallest normal
            a, b = random_near(draw, 1, 4), random_near(draw, 1, 4)
        elif kind == "top":
            # results near the largest finite value
            a, b = random_near(draw, 250, 254), random_near(draw, 250, 254)
        else:
            # a sum just under the next power of two, which rounds up into it
            sign = draw.getrandbits(1)
            field = draw.choice((draw.randint(23, 254), 254, 253))
            gap = 1 + draw.getrandbits(draw.randint(0, 5))
            a = pattern(sign, field, (1 << 23) - gap)
            b = encode(sign, ((2 * gap - 1) << 17) + draw.getrandbits(17), field - 150 - 18)
        pairs.append((a, b))
    return pairs


def single_operands(draw, count):
    words = list(SPECIALS)
    for field in range(256):
        for sign in (0, 1):
            for fraction in (0, 1, 0x400000, 0x7FFFFF):
                words.append(pattern(sign, field, fraction))
    count += len(words)
    while len(words) < count:
        if len(words) % 2:
            words.append(random_word(draw))
        else:
            words.append(pattern(draw.getrandbits(1), draw.choice((0, 1, 2, 253, 254, 255, draw.randint(0, 255))), draw.getrandbits(23)))
    return words


def less_operands(draw, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    kinds = ("bits", "near", "equal", "zero")
    count += len(pairs)
    while len(pairs) < count:
        kind = kinds[len(pairs) % len(kinds)]
        a = random_word(draw)
        if kind == "bits":
            b = random_word(draw)
        elif kind == "near":
            b = (a + draw.randint(-3, 3)) & 0xFFFFFFFF
        elif kind == "equal":
            b = a ^ (SIGN if draw.getrandbits(1) else 0)
        else:
            a = pattern(draw.getrandbits(1), 0, draw.getrandbits(23) if draw.getrandbits(1) else 0)
            b = draw.choice((pattern(draw.getrandbits(1), 0, draw.getrandbits(23)), random_word(draw)))
        pairs.append((a, b))
    return pairs


def seed_operands(draw, count):
    words = list(SPECIALS)
    # every table index at every exponent and both signs
    for field in range(256):
        for sign in (0, 1):
            for index in range(256):
                low = draw.getrandbits(15)
                words.append(pattern(sign, field, (index << 15) | low))
    count += len(words)
    while len(words) < count:
        words.append(random_word(draw))
    return words


# cross-check against the reference model

def model_functions(root):
    path = os.path.join(root, "model")
    if not os.path.exists(os.path.join(path, "fp32.py")):
        return None
    sys.path.insert(0, path)
    import fp32
    return {
        "mul": lambda a, b: fp32.MUL(a, b),
        "add": lambda a, b: fp32.ADD(a, b),
        "half": lambda x, _: fp32.HALF(x),
        "twice": lambda x, _: fp32.TWICE(x),
        "less": lambda a, b: int(fp32.LESS(a, b)),
        "rsqrt": lambda x, _: fp32.rsqrt_seed(x),
        "recip": lambda x, _: fp32.recip_seed(x),
    }


def build(unit, draw, count):
    """List of (first operand, second operand or 0, first result, second result or 0)."""
    if unit == "mul":
        return [(a, b, fp_mul(a, b), 0) for a, b in mul_operands(draw, count)]
    if unit == "add":
        return [(a, b, fp_add(a, b), 0) for a, b in add_operands(draw, count)]
    if unit == "half":
        return [(x, 0, fp_half(x), 0) for x in single_operands(draw, count)]
    if unit == "twice":
        return [(x, 0, fp_twice(x), 0) for x in single_operands(draw, count)]
    if unit == "less":
        return [(a, b, fp_less(a, b), 0) for a, b in less_operands(draw, count)]
    if unit == "rsqrt":
        return [(x, 0) + rsqrt_seed(x) for x in seed_operands(draw, count)]
    return [(x, 0) + recip_seed(x) for x in seed_operands(draw, count)]


def check_model(unit, vectors, functions):
    function = functions[unit]
    mismatches = 0
    for first, second, result, other in vectors:
        expected = function(first, second)
        if not isinstance(expected, tuple):
            expected = (expected, 0)
        if expected != (result, other):
            if mismatches < 5:
                print("%s: model gives %08x %08x for %08x %08x, vectors %08x %08x" %
                      (unit, expected[0], expected[1], first, second, result, other))
            mismatches += 1
    return mismatches


def main():
    root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
    parser = argparse.ArgumentParser(description="Write one vector file per FP32 unit for the unit testbench.")
    parser.add_argument("--out", default=os.path.join(root, "build", "fp", "vectors"), help="output folder")
    parser.add_argument("--count", type=int, default=110000, help="random vectors per unit, beside the corner cases")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--units", nargs="+", choices=UNITS, default=list(UNITS))
    parser.add_argument("--break-unit", choices=UNITS, help="flip one bit of one expected result of this unit")
    parser.add_argument("--no-model", action="store_true", help="skip the cross-check against model/fp32.py")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    functions = None if args.no_model else model_functions(root)
    if functions is None and not args.no_model:
        print("model/fp32.py not found, vectors not cross-checked")
    failed = False
    for unit in args.units:
        draw = random.Random("%s-%d" % (unit, args.seed))
        vectors = build(unit, draw, args.count)
        if functions is not None:
            mismatches = check_model(unit, vectors, functions)
            if mismatches:
                print("%s: %d vectors disagree with the model" % (unit, mismatches))
                failed = True
        if args.break_unit == unit:
            place = len(vectors) // 2
            first, second, result, other = vectors[place]
            vectors[place] = (first, second, result ^ 1, other)
        path = os.path.join(args.out, unit + ".hex")
        with open(path, "w") as handle:
            handle.write("%08x\n" % len(vectors))
            for vector in vectors:
                handle.write("%08x %08x %08x %08x\n" % vector)
        print("%s: %d vectors" % (unit, len(vectors)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
