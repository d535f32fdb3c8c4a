#!/usr/bin/env python3
"""Corner cases of the lane's binary32 operators and seeds, and a random check against NumPy."""

import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fp32 import (ABS, ADD, HALF, LESS, MUL, NAN, NINF, PINF, SMUL, SUB, TWICE,  # noqa: E402
                  recip, recip_seed, rsqrt, rsqrt_seed, to_float)

MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
SUBNORMAL = 0x00400000
NEG_SUBNORMAL = 0x80000001
SNAN = 0x7F800001
NEG_NAN = 0xFFC00001

CASES = [
    # zero signs
    ("MUL", MUL, (0x00000000, 0x80000000), 0x80000000),
    ("MUL", MUL, (0x80000000, 0xBF800000), 0x00000000),
    ("MUL", MUL, (0xBF800000, 0x00000000), 0x80000000),
    ("ADD", ADD, (0x80000000, 0x80000000), 0x80000000),
    ("ADD", ADD, (0x80000000, 0x00000000), 0x00000000),
    ("ADD", ADD, (0x3F800000, 0xBF800000), 0x00000000),
    ("SUB", SUB, (0x80000000, 0x00000000), 0x80000000),
    ("SUB", SUB, (0x40490FDB, 0x40490FDB), 0x00000000),
    # subnormal inputs read as signed zero
    ("MUL", MUL, (SUBNORMAL, 0x7F000000), 0x00000000),
    ("MUL", MUL, (NEG_SUBNORMAL, 0x3F800000), 0x80000000),
    ("ADD", ADD, (SUBNORMAL, 0x3F800000), 0x3F800000),
    ("ADD", ADD, (NEG_SUBNORMAL, NEG_SUBNORMAL), 0x80000000),
    ("ADD", ADD, (SUBNORMAL, 0x80000000), 0x00000000),
    ("MUL", MUL, (SUBNORMAL, PINF), NAN),
    ("HALF", HALF, (SUBNORMAL,), 0x00000000),
    ("TWICE", TWICE, (NEG_SUBNORMAL,), 0x80000000),
    ("ABS", ABS, (NEG_SUBNORMAL,), 0x00000000),
    ("LESS", LESS, (NEG_SUBNORMAL, 0x00000000), False),
    # tiny results flushed, tininess before rounding
    ("MUL", MUL, (0x1F800000, 0x1F800000), 0x00000000),
    ("MUL", MUL, (0x9F800000, 0x1F800000), 0x80000000),
    ("MUL", MUL, (0x3F7FFFFF, MIN_NORMAL), 0x00000000),
    ("MUL", MUL, (0xBF7FFFFF, MIN_NORMAL), 0x80000000),
    ("MUL", MUL, (0x3F800001, MIN_NORMAL), 0x00800001),
    ("MUL", MUL, (0x3F800000, MIN_NORMAL), MIN_NORMAL),
    ("ADD", ADD, (0x00800001, 0x80800000), 0x00000000),
    ("SUB", SUB, (0x80800000, 0x80800001), 0x00000000),
    ("SUB", SUB, (0x01000000, 0x00800001), 0x00000000),
    ("SUB", SUB, (0x01000001, 0x00800000), 0x00800002),
    ("HALF", HALF, (0x00800000,), 0x00000000),
    ("HALF", HALF, (0x80FFFFFF,), 0x80000000),
    ("HALF", HALF, (0x01000000,), 0x00800000),
    # rounding to nearest even
    ("ADD", ADD, (0x3F800000, 0x33800000), 0x3F800000),
    ("ADD", ADD, (0x3F800001, 0x33800000), 0x3F800002),
    ("ADD", ADD, (0x3F800000, 0x33800001), 0x3F800001),
    ("MUL", MUL, (0x3F800001, 0x3F800001), 0x3F800002),
    # overflow after rounding
    ("MUL", MUL, (0x7F000000, 0x40000000), PINF),
    ("MUL", MUL, (0xFF000000, 0x40000000), NINF),
    ("ADD", ADD, (MAX, 0x73000000), PINF),
    ("ADD", ADD, (MAX, 0x72FFFFFF), MAX),
    ("SUB", SUB, (0xFF7FFFFF, MAX), NINF),
    ("TWICE", TWICE, (0x7F000000,), PINF),
    ("TWICE", TWICE, (0xFF7FFFFF,), NINF),
    ("TWICE", TWICE, (0x3F800000,), 0x40000000),
    ("HALF", HALF, (PINF,), PINF),
    ("TWICE", TWICE, (NINF,), NINF),
    # NaN canonical
    ("MUL", MUL, (SNAN, 0x3F800000), NAN),
    ("ADD", ADD, (0x3F800000, NEG_NAN), NAN),
    ("SUB", SUB, (NEG_NAN, NEG_NAN), NAN),
    ("HALF", HALF, (NEG_NAN,), NAN),
    ("TWICE", TWICE, (SNAN,), NAN),
    ("ABS", ABS, (NEG_NAN,), NAN),
    ("ABS", ABS, (0xC0490FDB,), 0x40490FDB),
    ("ABS", ABS, (NINF,), PINF),
    ("LESS", LESS, (NAN, PINF), False),
    ("LESS", LESS, (NINF, NAN), False),
    # inf - inf and 0 * inf
    ("ADD", ADD, (PINF, NINF), NAN),
    ("SUB", SUB, (PINF, PINF), NAN),
    ("ADD", ADD, (PINF, PINF), PINF),
    ("SUB", SUB, (NINF, PINF), NINF),
    ("MUL", MUL, (0x00000000, PINF), NAN),
    ("MUL", MUL, (NINF, 0x80000000), NAN),
    ("MUL", MUL, (NINF, 0xBF800000), PINF),
    # comparisons
    ("LESS", LESS, (0x80000000, 0x00000000), False),
    ("LESS", LESS, (0x00000000, 0x80000000), False),
    ("LESS", LESS, (0xBF800000, 0x80000000), True),
    ("LESS", LESS, (NINF, 0xFF7FFFFF), True),
    ("LESS", LESS, (0x3F800000, 0x3F800001), True),
    ("LESS", LESS, (0x3F800001, 0x3F800000), False),
    # short products: fraction bits [11:0] of both operands dropped, the product exact
    ("SMUL", SMUL, (0x3F800FFF, 0x3F800FFF), 0x3F800000),
    ("SMUL", SMUL, (0x3F801FFF, 0x3F801001), 0x3F802002),
    ("MUL", MUL, (0x3F801FFF, 0x3F801001), 0x3F803004),
    ("SMUL", SMUL, (0xBFFFFFFF, 0x3FFFFFFF), 0xC07FE001),
    ("SMUL", SMUL, (0xBF800FFF, 0x00000FFF), 0x80000000),
    ("SMUL", SMUL, (0x1F800FFF, 0x1F800000), 0x00000000),
    ("SMUL", SMUL, (0x7F000FFF, 0x40000FFF), PINF),
    ("SMUL", SMUL, (0x00000000, PINF), NAN),
    ("SMUL", SMUL, (NAN, 0x3F800000), NAN),
    ("SMUL", SMUL, (NINF, 0xBF800FFF), PINF),
    # seeds at special inputs
    ("rsqrt_seed", rsqrt_seed, (0x00000000,), (PINF, PINF)),
    ("rsqrt_seed", rsqrt_seed, (0x80000000,), (PINF, PINF)),
    ("rsqrt_seed", rsqrt_seed, (SUBNORMAL,), (PINF, PINF)),
    ("rsqrt_seed", rsqrt_seed, (PINF,), (0, 0)),
    ("rsqrt_seed", rsqrt_seed, (NINF,), (NAN, NAN)),
    ("rsqrt_seed", rsqrt_seed, (0xBF800000,), (NAN, NAN)),
    ("rsqrt_seed", rsqrt_seed, (SNAN,), (NAN, NAN)),
    ("rsqrt_seed", rsqrt_seed, (0x3F800000,), (0x3FBFA000, 0x3F7E80C0)),
    ("rsqrt_seed", rsqrt_seed, (0x00800000,), (0x5F3FA000, PINF)),
    ("rsqrt_seed", rsqrt_seed, (MAX,), (0x1FC06000, 0x00000000)),
    ("recip_seed", recip_seed, (0x00000000,), (PINF, PINF)),
    ("recip_seed", recip_seed, (0x80000000,), (NINF, PINF)),
    ("recip_seed", recip_seed, (NEG_SUBNORMAL,), (NINF, PINF)),
    ("recip_seed", recip_seed, (PINF,), (0, 0)),
    ("recip_seed", recip_seed, (NINF,), (0x80000000, 0)),
    ("recip_seed", recip_seed, (NEG_NAN,), (NAN, NAN)),
    ("recip_seed", recip_seed, (0x3F800000,), (0x3FFF8000, 0x3F7F0040)),
    ("recip_seed", recip_seed, (0xC0000000,), (0xBF7F8000, 0x3E7F0040)),
    ("recip_seed", recip_seed, (MIN_NORMAL,), (0x7EFF8000, PINF)),
    ("recip_seed", recip_seed, (MAX,), (0x00000000, 0x00000000)),
]


def show(value):
    if isinstance(value, tuple):
        return "(" + ", ".join(show(v) for v in value) + ")"
    if isinstance(value, bool):
        return str(value)
    return "%08x" % value


def check_corners():
    failures = 0
    for name, operator, operands, expected in CASES:
        got = operator(*operands)
        if got != expected:
            failures += 1
            print("FAIL %s%s = %s, expected %s" % (name, show(operands), show(got), show(expected)))
    print("corner cases: %d, failed %d" % (len(CASES), failures))
    return failures


def numpy_bits(value):
    return int(numpy.array([value], dtype=numpy.float32).view(numpy.uint32)[0])


def random_normal(rng, low, high):
    exponent = rng.randint(low, high)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def check_random(count=100000):
    # against NumPy's binary32 arithmetic wherever neither flushing nor NaN payloads differ
    rng = random.Random(1)
    failures = 0
    compared = 0
    for _ in range(count):
        a = random_normal(rng, 1, 254)
        b = random_normal(rng, 1, 254) if rng.random() < 0.5 else (a ^ rng.getrandbits(3)) | 0x80000000 * rng.getrandbits(1)
        fa = numpy.array([a], dtype=numpy.uint32).view(numpy.float32)[0]
        fb = numpy.array([b], dtype=numpy.uint32).view(numpy.float32)[0]
        with numpy.errstate(all="ignore"):
            references = (("MUL", MUL, fa * fb), ("ADD", ADD, fa + fb), ("SUB", SUB, fa - fb))
        for name, operator, reference in references:
            if abs(float(reference)) < 2.0 ** -126 and float(reference) != 0.0:
                continue
            compared += 1
            expected = numpy_bits(reference)
            got = operator(a, b)
            if got != expected:
                failures += 1
                if failures < 10:
                    print("FAIL random %s(%08x, %08x) = %08x, NumPy %08x" % (name, a, b, got, expected))
    print("random operations compared: %d, failed %d" % (compared, failures))
    return failures


def check_short(count=100000):
    # a short product is the exact product of the shortened operands wherever it stays normal
    rng = random.Random(3)
    failures = 0
    compared = 0
    for _ in range(count):
        a = random_normal(rng, 1, 254)
        b = random_normal(rng, 1, 254)
        exact = to_float(a & 0xFFFFF000) * to_float(b & 0xFFFFF000)
        got = SMUL(a, b)
        if got != MUL(a & 0xFFFFF000, b & 0xFFFFF000):
            failures += 1
        elif 2.0 ** -126 <= abs(exact) < 2.0 ** 128:
            compared += 1
            if to_float(got) != exact:
                failures += 1
                if failures < 10:
                    print("FAIL SMUL(%08x, %08x) = %08x, not the exact %r" % (a, b, got, exact))
    print("short products compared exactly: %d, failed %d" % (compared, failures))
    return failures


def check_refinement():
    # one Newton-Raphson step after the 8-bit seeds must leave a small relative error
    # (the reciprocal's T2 leaves the binary32 range beyond 2^+-63, so the test stays inside)
    rng = random.Random(2)
    worst_rsqrt = 0.0
    worst_recip = 0.0
    for _ in range(20000):
        x = random_normal(rng, 67, 187) & 0x7FFFFFFF
        value = to_float(x)
        worst_rsqrt = max(worst_rsqrt, abs(to_float(rsqrt(x)) * math.sqrt(value) - 1.0))
        worst_recip = max(worst_recip, abs(to_float(recip(x)) * value - 1.0))
    print("refined relative error: rsqrt %.3g, recip %.3g" % (worst_rsqrt, worst_recip))
    failures = 0
    if worst_rsqrt > 2.0e-5 or worst_recip > 2.0e-5:
        print("FAIL refinement error above 2e-5")
        failures = 1
    return failures


def main():
    failures = check_corners() + check_random() + check_short() + check_refinement()
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
