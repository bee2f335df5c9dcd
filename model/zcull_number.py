# ============================================================================
# zcull_number.py
# Internal number format and directed rounding
# ============================================================================

from fractions import Fraction
from functools import lru_cache

# ---------------------------------------------------------------- format
FRACTION_BITS = 15
EXPONENT_BIAS = 127
EXPONENT_MIN = 1
EXPONENT_MAX = 254
MIN_NORMAL = Fraction(1, 1 << 126)
MAX_FINITE = Fraction(((1 << 16) - 1) << 112)
OVERFLOW_BOUND = Fraction(1 << 128)

DOWN = "down"
UP = "up"

# ---------------------------------------------------------------- fp32 fields
def fp32_fields(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    return sign, exponent, fraction


def fp32_is_finite(bits):
    return ((bits >> 23) & 0xFF) != 0xFF


# ---------------------------------------------------------------- internal codes
def make_code(sign, exponent, fraction):
    return (sign << 23) | (exponent << FRACTION_BITS) | fraction


def code_sign(code):
    return (code >> 23) & 1


def convert_fp32(bits):
    sign, exponent, fraction = fp32_fields(bits)
    if exponent == 0xFF:
        return make_code(sign, exponent, fraction >> 8), True
    if exponent == 0:
        return make_code(sign, 0, 0), False
    return make_code(sign, exponent, fraction >> 8), False


@lru_cache(maxsize=None)
def code_magnitude(code):
    exponent = (code >> FRACTION_BITS) & 0xFF
    fraction = code & ((1 << FRACTION_BITS) - 1)
    if exponent == 0:
        return Fraction(0)
    if exponent == 0xFF:
        raise ValueError("non-finite code %06x has no value" % code)
    significand = (1 << FRACTION_BITS) | fraction
    return scale(significand, exponent - EXPONENT_BIAS - FRACTION_BITS)


def decode(code):
    magnitude = code_magnitude(code)
    return -magnitude if code_sign(code) else magnitude


def encode(value):
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    if magnitude == 0:
        return make_code(sign, 0, 0)
    exponent = floor_log2(magnitude)
    significand = magnitude / scale(1, exponent - FRACTION_BITS)
    if significand.denominator != 1 or not EXPONENT_MIN <= exponent + EXPONENT_BIAS <= EXPONENT_MAX:
        raise ValueError("%s is not in R" % value)
    fraction = significand.numerator - (1 << FRACTION_BITS)
    return make_code(sign, exponent + EXPONENT_BIAS, fraction)


def scale(integer, power):
    if power >= 0:
        return Fraction(integer << power)
    return Fraction(integer, 1 << -power)


def floor_log2(magnitude):
    numerator = magnitude.numerator
    denominator = magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < (denominator << exponent)
    else:
        below = (numerator << -exponent) < denominator
    return exponent - 1 if below else exponent


# ---------------------------------------------------------------- intervals
# The largest magnitude has no successor in R. Its upper end is taken as the
# exact value 2^128, which every later operation handles as an ordinary operand.
@lru_cache(maxsize=None)
def up(magnitude):
    if magnitude == 0:
        return MIN_NORMAL
    return magnitude + scale(1, floor_log2(magnitude) - FRACTION_BITS)


def magnitude_interval(code):
    magnitude = code_magnitude(code)
    return magnitude, up(magnitude)


def signed_interval(code):
    low, high = magnitude_interval(code)
    if code_sign(code):
        return -high, -low
    return low, high


def signed_bounds(sign, low, high):
    if sign:
        return -high, -low
    return low, high


# ---------------------------------------------------------------- rounding onto R
def round_onto_r(value, direction):
    if value == 0:
        return Fraction(0), False
    negative = value < 0
    magnitude = -value if negative else value
    toward_zero = (direction == DOWN) != negative
    exponent = floor_log2(magnitude)

    if exponent < EXPONENT_MIN - EXPONENT_BIAS:
        rounded = Fraction(0) if toward_zero else MIN_NORMAL
    else:
        quantum = scale(1, exponent - FRACTION_BITS)
        steps, remainder = divmod(magnitude.numerator * quantum.denominator,
                                  magnitude.denominator * quantum.numerator)
        if remainder and not toward_zero:
            steps += 1
        rounded = steps * quantum

    overflow = rounded >= OVERFLOW_BOUND
    if overflow:
        rounded = MAX_FINITE
    return (-rounded if negative else rounded), overflow


# ---------------------------------------------------------------- directed operations
def mul_dn(a, b):
    return round_onto_r(a * b, DOWN)


def mul_up(a, b):
    return round_onto_r(a * b, UP)


def add_dn(a, b):
    return round_onto_r(a + b, DOWN)


def add_up(a, b):
    return round_onto_r(a + b, UP)


def rcp_dn(a):
    return round_onto_r(1 / a, DOWN)


def rcp_up(a):
    return round_onto_r(1 / a, UP)


class DirectedArithmetic:
    # Collects the range flag of every operation of one vertex.

    def __init__(self):
        self.range = False

    def keep(self, result):
        value, overflow = result
        self.range = self.range or overflow
        return value

    def mul_dn(self, a, b):
        return self.keep(mul_dn(a, b))

    def mul_up(self, a, b):
        return self.keep(mul_up(a, b))

    def add_dn(self, a, b):
        return self.keep(add_dn(a, b))

    def add_up(self, a, b):
        return self.keep(add_up(a, b))

    def rcp_dn(self, a):
        return self.keep(rcp_dn(a))

    def rcp_up(self, a):
        return self.keep(rcp_up(a))

    def product(self, a, b):
        sign_a, low_a, high_a = a
        sign_b, low_b, high_b = b
        return sign_a ^ sign_b, self.mul_dn(low_a, low_b), self.mul_up(high_a, high_b)
