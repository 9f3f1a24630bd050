import math
import struct
from fractions import Fraction

INF = math.inf
BF16_MAX = float.fromhex("0x1.fep127")
BF16_MIN_NORMAL = 2.0 ** -126
FP32_MIN_NORMAL = 2.0 ** -126


# FP32 FIELDS

def fp32_from_bits(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def fp32_bits(value):
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    if fp32_from_bits(bits) != value and not math.isnan(value):
        raise ValueError(f"{value!r} is not an FP32 number")
    return bits


def fp32_round(value):
    """Round a double to the nearest FP32 number, ties to even, overflowing to infinity."""
    try:
        return struct.unpack("<f", struct.pack("<f", value))[0]
    except OverflowError:
        return math.copysign(INF, value)


def fp32_flushed(bits):
    """FP32 field as the box tester sees it, with subnormals taken as zeros of the same sign."""
    if bits & 0x7F800000 == 0:
        return -0.0 if bits & 0x80000000 else 0.0
    return fp32_from_bits(bits)


# BF16 FIELDS

def bf16_from_bits(bits):
    return fp32_from_bits((bits & 0xFFFF) << 16)


def bf16_bits(value):
    """Encode a member of the grid, keeping the sign of a zero."""
    bits = fp32_bits(value)
    if bits & 0xFFFF:
        raise ValueError(f"{value!r} is not a bf16 number")
    return bits >> 16


def on_grid(value):
    if math.isinf(value) or value == 0:
        return True
    if abs(value) < BF16_MIN_NORMAL or abs(value) > BF16_MAX:
        return False
    mantissa, _ = math.frexp(value)
    return (mantissa * 256.0).is_integer()


# DIRECTED ROUNDING ONTO THE GRID
# The grid holds zero, the normal bf16 numbers and the two infinities. The argument is the exact value, a float when
# that is exact and a Fraction otherwise. A zero result is +0.

def _floor_positive(value):
    if isinstance(value, Fraction):
        return _floor_positive_exact(value)
    if value < BF16_MIN_NORMAL:
        return 0.0
    if value >= BF16_MAX:
        return value if math.isinf(value) else BF16_MAX
    mantissa, exponent = math.frexp(value)
    return math.ldexp(math.floor(mantissa * 256.0), exponent - 8)


def _ceil_positive(value):
    if isinstance(value, Fraction):
        return _ceil_positive_exact(value)
    if value > BF16_MAX:
        return INF
    if value <= BF16_MIN_NORMAL:
        return BF16_MIN_NORMAL
    mantissa, exponent = math.frexp(value)
    return math.ldexp(math.ceil(mantissa * 256.0), exponent - 8)


def _binade(value):
    """Exponent k with 2^k <= value < 2^(k+1) for a positive Fraction."""
    numerator, denominator = value.numerator, value.denominator
    k = numerator.bit_length() - denominator.bit_length()
    if k >= 0:
        below = numerator < (denominator << k)
    else:
        below = (numerator << -k) < denominator
    return k - 1 if below else k


def _floor_positive_exact(value):
    if value < BF16_MIN_NORMAL:
        return 0.0
    if value >= BF16_MAX:
        return BF16_MAX
    k = _binade(value)
    scaled = value * (Fraction(2) ** (7 - k))
    return math.ldexp(scaled.numerator // scaled.denominator, k - 7)


def _ceil_positive_exact(value):
    if value > BF16_MAX:
        return INF
    if value <= BF16_MIN_NORMAL:
        return BF16_MIN_NORMAL
    k = _binade(value)
    scaled = value * (Fraction(2) ** (7 - k))
    return math.ldexp(-(-scaled.numerator // scaled.denominator), k - 7)


def round_down(value):
    if value != value:
        raise ValueError("not a number")
    if value == 0:
        return 0.0
    if value > 0:
        return _floor_positive(value)
    return -_ceil_positive(-value)


def round_up(value):
    if value != value:
        raise ValueError("not a number")
    if value == 0:
        return 0.0
    if value > 0:
        return _ceil_positive(value)
    result = -_floor_positive(-value)
    return 0.0 if result == 0 else result


def exact_sum(a, b):
    """a + b for floats, as a float when the double sum is exact and as a Fraction otherwise."""
    if math.isinf(a) or math.isinf(b):
        return a + b
    total = a + b
    if not math.isinf(total):
        back = total - a
        error = (a - (total - back)) + (b - back)
        if error == 0:
            return total
    return Fraction(a) + Fraction(b)


# RECIPROCAL

def reciprocal(direction_bits):
    """(inv_dn, inv_up) of an FP32 direction component, both carrying the sign of the component."""
    direction = fp32_flushed(direction_bits)
    negative = bool(direction_bits & 0x80000000)
    if direction == 0:
        value = -INF if negative else INF
        return value, value
    if math.isinf(direction):
        value = -0.0 if negative else 0.0
        return value, value
    exact = 1 / Fraction(direction)
    low, high = round_down(exact), round_up(exact)

    # A quotient below the smallest normal rounds to a zero, which keeps the sign of the component.
    low = math.copysign(low, -1.0 if negative else 1.0) if low == 0 else low
    high = math.copysign(high, -1.0 if negative else 1.0) if high == 0 else high
    return low, high


def reciprocal_bits(direction_bits):
    low, high = reciprocal(direction_bits)
    return bf16_bits(low), bf16_bits(high)
