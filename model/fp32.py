"""Binary32 arithmetic with the engine's rules, on bit patterns.

Values are Python ints holding the 32-bit pattern. Subnormal inputs read as
zero with their sign, results are rounded to nearest even at unbounded
exponent and flushed to zero below 2^-126, overflow gives infinity, and every
NaN result is 0x7FC00000. Multiply and add round separately.
"""

import struct

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000


def from_float(x):
    """Nearest binary32 pattern of a Python float, with the flush rule."""
    bits = struct.unpack("<I", struct.pack("<f", x))[0]
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    if (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF:
        return QNAN
    return bits


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and (bits & 0x7FFFFF) != 0


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == POS_INF


def is_finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


def _fields(bits):
    sign = (bits >> 31) & 1
    exp = (bits >> 23) & 0xFF
    mant = bits & 0x7FFFFF
    return sign, exp, mant


def _is_zero(exp):
    return exp == 0


def _pack(sign, sig, exp2):
    """Round sign * sig * 2^exp2 (sig > 0) to binary32."""
    width = sig.bit_length()
    if width > 24:
        shift = width - 24
        keep = sig >> shift
        rem = sig & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rem > half or (rem == half and (keep & 1)):
            keep += 1
        if keep == (1 << 24):
            keep >>= 1
            shift += 1
        exp2 += shift
    else:
        keep = sig << (24 - width)
        exp2 -= 24 - width
    biased = exp2 + 23 + 127
    if biased >= 255:
        return (sign << 31) | POS_INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (keep & 0x7FFFFF)


def mul(a, b):
    sa, ea, ma = _fields(a)
    sb, eb, mb = _fields(b)
    sign = sa ^ sb
    if is_nan(a) or is_nan(b):
        return QNAN
    if ea == 0xFF or eb == 0xFF:
        if _is_zero(ea) or _is_zero(eb):
            return QNAN
        return (sign << 31) | POS_INF
    if _is_zero(ea) or _is_zero(eb):
        return sign << 31
    sig = ((1 << 23) | ma) * ((1 << 23) | mb)
    return _pack(sign, sig, ea + eb - 2 * 150)


def add(a, b):
    sa, ea, ma = _fields(a)
    sb, eb, mb = _fields(b)
    if is_nan(a) or is_nan(b):
        return QNAN
    if ea == 0xFF and eb == 0xFF:
        if sa != sb:
            return QNAN
        return a
    if ea == 0xFF:
        return a
    if eb == 0xFF:
        return b
    if _is_zero(ea) and _is_zero(eb):
        return (sa & sb) << 31
    if _is_zero(ea):
        return b
    if _is_zero(eb):
        return a
    va = (1 << 23) | ma
    vb = (1 << 23) | mb
    emin = min(ea, eb)
    total = (va << (ea - emin)) * (-1 if sa else 1) + (vb << (eb - emin)) * (-1 if sb else 1)
    if total == 0:
        return POS_ZERO
    sign = 1 if total < 0 else 0
    return _pack(sign, abs(total), emin - 150)


def sub(a, b):
    return add(a, neg(b))


def neg(a):
    if is_nan(a):
        return QNAN
    return a ^ 0x80000000


def fabs(a):
    if is_nan(a):
        return QNAN
    return a & 0x7FFFFFFF


def flush(a):
    """Apply the input rules to a raw pattern (subnormal to zero, NaN canonical)."""
    if is_nan(a):
        return QNAN
    if (a >> 23) & 0xFF == 0:
        return a & 0x80000000
    return a


def dot(pairs):
    """Sum of products strictly in index order, as a lane computes it.

    The first product enters the adder against -0.0, which returns it
    unchanged, so the sum starts with the first product itself.
    """
    acc = None
    for x, y in pairs:
        p = mul(x, y)
        acc = add(p, NEG_ZERO) if acc is None else add(acc, p)
    return acc
