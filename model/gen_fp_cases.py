#!/usr/bin/env python3
"""Write the binary32 unit cases for the multiplier and adder testbench.

Every expected value comes from fp32.mul and fp32.add. A line holds one case
as op_a_b_expected in hex (op 00 multiplies, 01 adds), and a last line with
op ff ends the list.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

OP_MUL = 0x00
OP_ADD = 0x01
OP_END = 0xFF

RANDOM_PER_OP = 20000
SEED = 155

MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def pattern(sign, exp, frac):
    return (sign << 31) | (exp << 23) | frac


def directed_mul(rng):
    cases = []

    # Flush of tiny products
    tiny = fp32.from_float(1.5e-38)
    half = fp32.from_float(0.5)
    cases += [(tiny, half), (half, tiny), (tiny | 1 << 31, half), (tiny, half | 1 << 31)]
    cases += [(MIN_NORMAL, half), (MIN_NORMAL, 0x3F7FFFFF), (MIN_NORMAL, fp32.ONE)]

    # Invalid and infinite operands
    for inf in (fp32.POS_INF, fp32.NEG_INF):
        for zero in (fp32.POS_ZERO, fp32.NEG_ZERO, 0x00000001, 0x807FFFFF):
            cases += [(inf, zero), (zero, inf)]
        cases += [(inf, fp32.ONE), (fp32.ONE | 1 << 31, inf), (inf, fp32.POS_INF), (inf, fp32.NEG_INF)]
        cases += [(inf, MAX_FINITE), (MIN_NORMAL, inf)]

    # NaN payloads in, canonical NaN out
    nans = [0x7F800001, 0x7FC00000, 0xFFC00000, 0x7FFFFFFF, 0xFFFFFFFF, 0x7FA12345, 0xFF812345]
    others = [fp32.ONE, fp32.POS_ZERO, fp32.NEG_ZERO, fp32.POS_INF, fp32.NEG_INF, 0x00000001]
    for nan in nans:
        for other in others:
            cases += [(nan, other), (other, nan)]
        cases.append((nan, nan))

    # Zeros and subnormal inputs of both signs
    subnormals = [0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF, 0x00400000, 0x80400000]
    for sub in subnormals + [fp32.POS_ZERO, fp32.NEG_ZERO]:
        for other in (fp32.ONE, 0xC0490FDB, MAX_FINITE, 0x80000000, sub):
            cases += [(sub, other), (other, sub)]

    # Overflow to infinity, and the largest finite products
    cases += [(MAX_FINITE, MAX_FINITE), (MAX_FINITE, 0x40000000), (MAX_FINITE | 1 << 31, 0x40000000)]
    cases += [(MAX_FINITE, fp32.ONE), (0x5F800000, 0x5F800000), (0x5F7FFFFF, 0x5F800000)]
    cases += [(0x7F000000, 0x3FFFFFFF), (0x7F000000, 0x40000000), (0x3F800001, MAX_FINITE)]

    # Products near 2^-126: rounds up to it, a tie that rounds up, and just below
    cases += boundary_products(rng)

    # Ties to even
    cases += tie_products(rng)
    return cases


def boundary_products(rng):
    """Pairs whose exact product lies just below 2^-126.

    With a in [0.5, 1) and b in [2^-126, 2^-125), the significand product P
    (two 24-bit integers) is P * 2^-173, and 2^-126 is 2^47 there.
    """
    found = {"up": [], "tie": [], "below": []}
    limit = 1 << 47
    while len(found["up"]) < 4 or len(found["below"]) < 4:
        x = rng.randrange(1 << 23, 1 << 24)
        y = -(-(limit - (1 << 23)) // x)
        if y >= 1 << 24:
            continue
        product = x * y
        if limit - (1 << 22) < product < limit and len(found["up"]) < 4:
            found["up"].append((x, y))
        elif product < limit - (1 << 22) and len(found["below"]) < 4:
            found["below"].append((x, y))
    # The tie (2^25 - 1) * 2^22 factors as 31 * 601 * 1801 * 2^22.
    found["tie"].append((31 * 601 << 9, 1801 << 13))

    cases = []
    for kind in ("up", "tie", "below"):
        for x, y in found[kind]:
            a = pattern(0, 126, x & 0x7FFFFF)
            b = pattern(0, 1, y & 0x7FFFFF)
            assert x * y < limit
            expected = fp32.mul(a, b)
            assert (expected == MIN_NORMAL) == (kind != "below"), kind
            cases += [(a, b), (b, a), (a | 1 << 31, b), (a, b | 1 << 31)]
    return cases


def tie_products(rng):
    """Products whose discarded bits are exactly one half, with even and odd kept parts."""
    cases = []
    wanted = {0: 8, 1: 8}
    while wanted[0] or wanted[1]:
        x = (1 << 23) | (rng.getrandbits(12) << 11)
        y = (1 << 23) | (rng.getrandbits(12) << 11)
        product = x * y
        shift = 24 if product >> 47 else 23
        rem = product & ((1 << shift) - 1)
        if rem != 1 << (shift - 1):
            continue
        odd = (product >> shift) & 1
        if wanted[odd]:
            wanted[odd] -= 1
            exp_a = rng.randrange(100, 150)
            exp_b = rng.randrange(100, 150)
            cases.append((pattern(rng.getrandbits(1), exp_a, x & 0x7FFFFF), pattern(rng.getrandbits(1), exp_b, y & 0x7FFFFF)))
    return cases


def directed_add(rng):
    cases = []

    # Invalid and infinite operands
    cases += [(fp32.POS_INF, fp32.NEG_INF), (fp32.NEG_INF, fp32.POS_INF)]
    cases += [(fp32.POS_INF, fp32.POS_INF), (fp32.NEG_INF, fp32.NEG_INF)]
    for inf in (fp32.POS_INF, fp32.NEG_INF):
        for other in (fp32.ONE, MAX_FINITE | 1 << 31, fp32.POS_ZERO, fp32.NEG_ZERO, 0x80000001):
            cases += [(inf, other), (other, inf)]

    # NaN payloads in, canonical NaN out
    nans = [0x7F800001, 0x7FC00000, 0xFFC00000, 0x7FFFFFFF, 0xFFFFFFFF, 0x7FA12345, 0xFF812345]
    for nan in nans:
        for other in (fp32.ONE, fp32.POS_ZERO, fp32.NEG_INF, fp32.POS_INF, 0x00000001, nan):
            cases += [(nan, other), (other, nan)]

    # Signed zeros, x + (-x), and subnormal inputs of both signs
    zeros = [fp32.POS_ZERO, fp32.NEG_ZERO, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF]
    for first in zeros:
        for second in zeros:
            cases.append((first, second))
    for value in (fp32.ONE, MIN_NORMAL, MAX_FINITE, 0x40490FDB, 0x3F800001, 0x00800001):
        for sub in (0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF):
            cases += [(value, sub), (sub, value), (value | 1 << 31, sub)]
        cases += [(value, value ^ 1 << 31), (value ^ 1 << 31, value)]
        cases += [(value, fp32.NEG_ZERO), (value | 1 << 31, fp32.NEG_ZERO), (fp32.NEG_ZERO, value)]

    # Overflow to infinity, with the tie at the largest finite value
    cases += [(MAX_FINITE, MAX_FINITE), (MAX_FINITE | 1 << 31, MAX_FINITE | 1 << 31)]
    cases += [(MAX_FINITE, 0x73000000), (MAX_FINITE, 0x72FFFFFF), (MAX_FINITE, 0x73000001)]
    cases += [(MAX_FINITE | 1 << 31, 0xF3000000), (0x7F000000, 0x7F000000)]

    # Results at and below 2^-126
    cases += [(0x00C00000, 0x80800000), (0x80C00000, 0x00800000), (0x01000000, 0x80800001)]
    cases += [(0x01000000, 0x80800000), (0x00800001, 0x80800000), (0x01000001, 0x80FFFFFF)]

    # Cancellation with large left shifts, at distance 0 and 1
    for shift in range(0, 24):
        value = 0x3F800000 | ((1 << shift) - 1)
        cases.append((value, 0xBF800000))
        cases.append((pattern(0, 120, (1 << shift) - 1), pattern(1, 119, 0x7FFFFF)))
        cases.append((pattern(1, 60, rng.getrandbits(23)), pattern(0, 60, rng.getrandbits(23))))
    for _ in range(40):
        frac = rng.getrandbits(23)
        flip = 1 << rng.randrange(0, 23)
        exp = rng.randrange(1, 255)
        cases.append((pattern(0, exp, frac), pattern(1, exp, frac ^ flip)))

    # Ties to even
    cases += [(fp32.ONE, 0x33800000), (0x3F800001, 0x33800000), (0x3F800003, 0x33800000)]
    cases += [(fp32.ONE, 0xB3800000), (0x3F800001, 0xB3800000), (0x4B000001, 0x3F000000)]
    cases += [(0x4B000000, 0x3F000000), (0x4B000001, 0xBF000000), (0x4B7FFFFF, 0x3F000000)]
    cases += [(0x3FFFFFFF, 0x34000000), (0x3FFFFFFF, 0x33FFFFFF), (0x3F800000, 0xB3000000)]
    return cases


def random_mul(rng, count):
    cases = []
    for _ in range(count // 2):
        cases.append((rng.getrandbits(32), rng.getrandbits(32)))
    # Close to the flush and overflow limits: the exponents sum to within a few of them.
    for _ in range(count - count // 2):
        limit = rng.choice((127, 127 + 254))
        exp_a = rng.randrange(1, 255)
        exp_b = min(254, max(1, limit - exp_a + rng.randrange(-3, 4)))
        a = pattern(rng.getrandbits(1), exp_a, rng.getrandbits(23))
        b = pattern(rng.getrandbits(1), exp_b, rng.getrandbits(23))
        cases.append((a, b))
    return cases


def random_add(rng, count):
    cases = []
    for _ in range(count // 2):
        cases.append((rng.getrandbits(32), rng.getrandbits(32)))
    # Close exponents, a third of them equal, so that sums cancel.
    for _ in range(count - count // 2):
        exp_x = rng.randrange(1, 255)
        exp_y = min(254, max(1, exp_x + rng.choice((0, 0, -1, 1, -2, 2, -3, 3, -25, 25))))
        frac_x = rng.getrandbits(23)
        if rng.random() < 0.3:
            frac_y = frac_x ^ rng.getrandbits(rng.randrange(1, 24))
        else:
            frac_y = rng.getrandbits(23)
        x = pattern(rng.getrandbits(1), exp_x, frac_x)
        y = pattern(rng.getrandbits(1), exp_y, frac_y)
        cases.append((x, y))
    return cases


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases", "fp_cases.hex"))
    parser.add_argument("--count", type=int, default=RANDOM_PER_OP, help="random cases per operation")
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    for op, function, directed, drawn in (
        (OP_MUL, fp32.mul, directed_mul, random_mul),
        (OP_ADD, fp32.add, directed_add, random_add),
    ):
        pairs = directed(rng) + drawn(rng, args.count)
        for first, second in pairs:
            lines.append(f"{op:02x}_{first:08x}_{second:08x}_{function(first, second):08x}")

    with open(args.out, "w") as handle:
        handle.write("// Written by model/gen_fp_cases.py from model/fp32.py; do not edit by hand.\n")
        handle.write(f"// Seed {args.seed}, {len(lines)} cases as op_a_b_expected (op 00 multiply, 01 add).\n")
        for line in lines:
            handle.write(line + "\n")
        handle.write(f"{OP_END:02x}_{0:08x}_{0:08x}_{0:08x}\n")
    print(f"{len(lines)} cases written to {args.out}")


if __name__ == "__main__":
    main()
