"""Counts of flushed, rounded-up and tied products while the reference model runs."""

import fp32
import nmpc_model

MIN_NORMAL = 0x00800000


def _exact_below_min_normal(a, b):
    """True when the unrounded product of two normal patterns lies below 2^-126."""
    sig_a = (1 << 23) | (a & 0x7FFFFF)
    sig_b = (1 << 23) | (b & 0x7FFFFF)
    exp2 = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 300
    # sig_a * sig_b * 2^exp2 < 2^-126
    shift = exp2 + 126
    if shift >= 0:
        return (sig_a * sig_b) << shift < 1
    return sig_a * sig_b < (1 << -shift)


def _normal(bits):
    exp = (bits >> 23) & 0xFF
    return 0 < exp < 0xFF


class ProductProbe:
    """Counts products of normal operands that come out as zero (flushed), or
    as 2^-126 although their exact value is smaller (rounded up)."""

    def __init__(self):
        self.flushed = 0
        self.rounded_up = 0
        self._saved = None

    def _mul(self, a, b):
        result = self._saved(a, b)
        if _normal(a) and _normal(b):
            if result & 0x7FFFFFFF == 0:
                self.flushed += 1
            elif result & 0x7FFFFFFF == MIN_NORMAL and _exact_below_min_normal(a, b):
                self.rounded_up += 1
        return result

    def __enter__(self):
        self._saved = fp32.mul
        fp32.mul = self._mul
        nmpc_model.mul = self._mul
        return self

    def __exit__(self, *exc):
        fp32.mul = self._saved
        nmpc_model.mul = self._saved
        return False


def operand_for(factor, want_round_up):
    """A normal pattern x near 2^-126 / |factor| whose product with factor is
    rounded up to 2^-126 (want_round_up) or flushed to zero, or None."""
    magnitude = factor & 0x7FFFFFFF
    target = fp32.from_float(2.0 ** -126 / fp32.to_float(magnitude))
    if not _normal(target):
        return None
    for offset in range(0, 4096):
        for candidate in (target - offset, target + offset):
            if not _normal(candidate):
                continue
            product = fp32.mul(magnitude, candidate)
            below = _exact_below_min_normal(magnitude, candidate)
            if want_round_up and product == MIN_NORMAL and below:
                return candidate
            if not want_round_up and product == 0 and below:
                return candidate
    return None


def _exact_tie(a, b):
    """True when the exact product of two normal patterns lies halfway between two binary32 values."""
    sig = ((1 << 23) | (a & 0x7FFFFF)) * ((1 << 23) | (b & 0x7FFFFF))
    shift = sig.bit_length() - 24
    return (sig & ((1 << shift) - 1)) == 1 << (shift - 1)


class TieProbe:
    """Counts products with `factor` as an operand whose exact value is a tie. With
    other_way set, such a product takes the neighbour that round to even did not choose."""

    def __init__(self, factor, other_way=False):
        self.factor = factor
        self.other_way = other_way
        self.ties = 0
        self._saved = None

    def _mul(self, a, b):
        result = self._saved(a, b)
        if self.factor in (a, b) and _normal(a) and _normal(b) and _normal(result):
            if _exact_tie(a, b):
                self.ties += 1
                if self.other_way:
                    sig = ((1 << 23) | (a & 0x7FFFFF)) * ((1 << 23) | (b & 0x7FFFFF))
                    truncated = sig >> (sig.bit_length() - 24)
                    result = result - 1 if truncated & 1 else result + 1
        return result

    def __enter__(self):
        self._saved = fp32.mul
        fp32.mul = self._mul
        nmpc_model.mul = self._mul
        return self

    def __exit__(self, *exc):
        fp32.mul = self._saved
        nmpc_model.mul = self._saved
        return False
