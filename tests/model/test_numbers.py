import math
import random
import sys
from fractions import Fraction
from pathlib import Path

if __name__ == "__main__":
    sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.casefiles import CASES, read_words
from model.numbers import (BF16_MAX, BF16_MIN_NORMAL, INF, exact_sum, fp32_flushed, on_grid,
                           reciprocal, reciprocal_bits, round_down, round_up)
from model.vectors import random_bits, reciprocal_inputs


def next_up(value):
    """The grid member above value."""
    if value == BF16_MAX:
        return INF
    if value < 0:
        return -next_down(-value)
    if value == 0:
        return BF16_MIN_NORMAL
    mantissa, exponent = math.frexp(value)
    return math.ldexp(mantissa * 256 + 1, exponent - 8)


def next_down(value):
    if value <= 0:
        return -next_up(-value)
    if value == BF16_MIN_NORMAL:
        return 0.0
    if value == INF:
        return BF16_MAX
    mantissa, exponent = math.frexp(value)
    if mantissa == 0.5:
        return math.ldexp(255, exponent - 9)
    return math.ldexp(mantissa * 256 - 1, exponent - 8)


def check_bracket(exact, low, high):
    assert on_grid(low) and on_grid(high), (exact, low, high)
    assert low <= exact <= high, (exact, low, high)
    if low == high:
        assert exact == low
    else:
        assert next_up(low) == high, (exact, low, high)


def test_rounding_brackets():
    generator = random.Random(21)
    values = [Fraction(0), Fraction(1, 3), Fraction(-1, 3), Fraction(2) ** -127, -Fraction(2) ** -127,
              Fraction(BF16_MAX) + 1, -Fraction(BF16_MAX) - 1, Fraction(2) ** 128, Fraction(BF16_MIN_NORMAL)]
    for _ in range(5000):
        values.append(Fraction(generator.getrandbits(40) - 2 ** 39, generator.getrandbits(30) + 1)
                      * Fraction(2) ** generator.randint(-140, 140))
    for value in values:
        low, high = round_down(value), round_up(value)
        if value == 0:
            assert low == high == 0
            continue
        check_bracket(value, low, high)
        if abs(value) < 2 ** 1000:
            as_double = float(value)
            if Fraction(as_double) == value:
                assert (round_down(as_double), round_up(as_double)) == (low, high)


def test_exact_sum():
    generator = random.Random(22)
    for _ in range(5000):
        a = math.ldexp(generator.getrandbits(24), generator.randint(-160, 100))
        b = -math.ldexp(generator.getrandbits(24), generator.randint(-160, 100))
        assert Fraction(exact_sum(a, b)) == Fraction(a) + Fraction(b)


def test_reciprocal_bounds():
    generator = random.Random(23)
    inputs = reciprocal_inputs() + [random_bits(generator) for _ in range(4000)]
    for bits in inputs:
        low, high = reciprocal(bits)
        negative = bool(bits & 0x80000000)
        assert math.copysign(1.0, low) == math.copysign(1.0, high) == (-1.0 if negative else 1.0), hex(bits)
        direction = fp32_flushed(bits)
        if direction == 0:
            assert low == high == (-INF if negative else INF), hex(bits)
        elif math.isinf(direction):
            assert low == high == 0, hex(bits)
        else:
            check_bracket(1 / Fraction(direction), low, high)


def test_reciprocal_edges():
    assert reciprocal(0x00000001) == (INF, INF)
    assert reciprocal(0x80000000) == (-INF, -INF)
    assert reciprocal(0x3F800000) == (1.0, 1.0)
    assert reciprocal(0x40400000) == (float.fromhex("0x1.54p-2"), float.fromhex("0x1.56p-2"))
    low, high = reciprocal(0x7F000000)
    assert (low, high) == (0.0, BF16_MIN_NORMAL)
    low, high = reciprocal(0xFF000000)
    assert (low, high) == (-BF16_MIN_NORMAL, 0.0) and math.copysign(1.0, high) < 0
    assert reciprocal(0x00800000) == (2.0 ** 126, 2.0 ** 126)


def test_reciprocal_vectors_match_model():
    words = read_words(CASES / "reciprocal" / "vectors.hex")
    meta = read_words(CASES / "reciprocal" / "meta.hex")
    inputs = reciprocal_inputs()
    assert meta[0] == len(words) == len(inputs)
    for address, bits in enumerate(inputs):
        low, high = reciprocal_bits(bits)
        assert words[address] == bits | low << 32 | high << 48, hex(bits)


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name}: pass")
