"""Exact reference for the box tester and the reciprocal, and a generator of unit-test vectors."""

import argparse
import math
import random
import struct
from fractions import Fraction

INF = float("inf")
MIN_NORMAL = Fraction(1, 2**126)
MAX_FINITE = Fraction(255, 128) * 2**127


# GRID VALUES
# A grid value is a Fraction or one of the floats +inf and -inf.

def fp32_value(bits):
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return Fraction(0)
    if exponent == 0xFF:
        return sign * INF
    return sign * Fraction(0x800000 | fraction, 2**23) * Fraction(2) ** (exponent - 127)


def bf16_value(bits):
    return fp32_value(bits << 16)


def truncate_magnitude(x):
    """Largest grid magnitude at most x, for 2^-126 <= x <= max finite."""
    exponent = 0
    while x >= 2 ** (exponent + 1):
        exponent += 1
    while x < Fraction(2) ** exponent:
        exponent -= 1
    unit = Fraction(2) ** (exponent - 7)
    return (x // unit) * unit


def round_down(x):
    if x in (INF, -INF) or x == 0:
        return x if x != 0 else Fraction(0)
    if x < 0:
        return -round_up(-x)
    if x < MIN_NORMAL:
        return Fraction(0)
    if x > MAX_FINITE:
        return MAX_FINITE
    return truncate_magnitude(x)


def round_up(x):
    if x in (INF, -INF) or x == 0:
        return x if x != 0 else Fraction(0)
    if x < 0:
        return -round_down(-x)
    if x <= MIN_NORMAL:
        return MIN_NORMAL
    if x > MAX_FINITE:
        return INF
    low = truncate_magnitude(x)
    if low == x:
        return x
    exponent = 0
    while low >= 2 ** (exponent + 1):
        exponent += 1
    while low < Fraction(2) ** exponent:
        exponent -= 1
    return low + Fraction(2) ** (exponent - 7)


def bf16_bits(v, negative_zero=False):
    if v == INF:
        return 0x7F80
    if v == -INF:
        return 0xFF80
    if v == 0:
        return 0x8000 if negative_zero else 0x0000
    sign = 0x8000 if v < 0 else 0
    m = abs(v)
    exponent = 0
    while m >= 2 ** (exponent + 1):
        exponent += 1
    while m < Fraction(2) ** exponent:
        exponent -= 1
    significand = m / Fraction(2) ** exponent * 128
    assert significand.denominator == 1 and 128 <= significand < 256 and -126 <= exponent <= 127
    return sign | ((exponent + 127) << 7) | (int(significand) - 128)


def add(a, b):
    if a in (INF, -INF):
        return a
    if b in (INF, -INF):
        return b
    return a + b


def multiply(a, b):
    """Product on the extended reals, None for zero times infinity."""
    if a in (INF, -INF) or b in (INF, -INF):
        if a == 0 or b == 0:
            return None
        return INF if (a > 0) == (b > 0) else -INF
    return a * b


# RECIPROCAL

def reciprocal(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return (0xFF80, 0xFF80) if sign else (0x7F80, 0x7F80)
    if exponent == 0xFF:
        return (0x8000, 0x8000) if sign else (0x0000, 0x0000)
    q = 1 / fp32_value(bits)
    return bf16_bits(round_down(q), sign == 1), bf16_bits(round_up(q), sign == 1)


# BOX TEST

def box_test(node, origin, inv_dn, inv_up, tmin, tmax, negative):
    """node: 440-bit tile node_data; negative: direction sign per axis."""
    t_low = fp32_value(tmin)
    t_high = fp32_value(tmax)
    hits = []
    dists = []
    for c in range(4):
        word = (node >> (312 + 32 * c)) & 0xFFFFFFFF
        entries = [t_low]
        exits = [t_high]
        for a in range(3):
            b = fp32_value((node >> (32 * a)) & 0xFFFFFFFF)
            o = fp32_value((origin >> (32 * a)) & 0xFFFFFFFF)
            e = (node >> (96 + 8 * a)) & 0xFF
            lo = (node >> (120 + 48 * c + 8 * a)) & 0xFF
            hi = (node >> (120 + 48 * c + 24 + 8 * a)) & 0xFF
            s_lo = lo * Fraction(2) ** (e - 127)
            s_hi = hi * Fraction(2) ** (e - 127)
            d_lo = round_down(b - o)
            d_hi = round_up(b - o)
            p_lo = round_down(add(s_lo, d_lo))
            p_hi = round_up(add(s_hi, d_hi))
            i_dn = bf16_value((inv_dn >> (16 * a)) & 0xFFFF)
            i_up = bf16_value((inv_up >> (16 * a)) & 0xFFFF)
            p_entry, p_exit = (p_hi, p_lo) if negative[a] else (p_lo, p_hi)
            entry = multiply(p_entry, i_dn if p_entry >= 0 else i_up)
            leave = multiply(p_exit, i_up if p_exit >= 0 else i_dn)
            if entry is None or leave is None:
                entry, leave = -INF, INF
            else:
                entry, leave = round_down(entry), round_up(leave)
            entries.append(entry)
            exits.append(leave)
        typ = word >> 30
        hit = typ in (1, 2) and max(entries) <= min(exits)
        hits.append(hit)
        dists.append(bf16_bits(round_down(max(entries))) if hit else 0)
    order = sorted(range(4), key=lambda c: (0, bf16_order(dists[c]), c) if hits[c] else (1, 0, c))
    return hits, dists, order


def bf16_order(bits):
    return bf16_value(bits) if bits not in (0x7F80, 0xFF80) else (INF if bits == 0x7F80 else -INF)


def box_line(node, origin, inv_dn, inv_up, tmin, tmax, negative):
    hits, dists, order = box_test(node, origin, inv_dn, inv_up, tmin, tmax, negative)
    word = node | origin << 440 | inv_dn << 536 | inv_up << 584 | tmin << 632 | tmax << 664
    word |= sum(h << c for c, h in enumerate(hits)) << 696
    word |= sum(d << (16 * c) for c, d in enumerate(dists)) << 700
    word |= sum(c << (2 * p) for p, c in enumerate(order)) << 764
    word |= sum(hits[c] << p for p, c in enumerate(order)) << 772
    return word


# RANDOM OPERANDS

def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def random_fp32(rng, low=-40, high=40):
    roll = rng.random()
    if roll < 0.04:
        return rng.choice([0, 0x80000000])
    if roll < 0.06:
        return rng.randrange(1, 0x800000) | rng.choice([0, 0x80000000])
    exponent = rng.randint(max(1, 127 + low), min(254, 127 + high))
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


def near(rng, bits):
    """An FP32 value equal to or a few units from the given one."""
    if rng.random() < 0.3:
        return bits
    other = bits + rng.randint(-4, 4)
    if (other >> 23) & 0xFF in (0, 0xFF) or other < 0 or other > 0xFFFFFFFF:
        return bits
    return other


def random_direction(rng):
    roll = rng.random()
    if roll < 0.05:
        return rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000])
    if roll < 0.08:
        return rng.randrange(1, 0x800000) | rng.choice([0, 0x80000000])
    if roll < 0.12:
        return rng.getrandbits(1) << 31 | rng.randint(250, 254) << 23 | rng.getrandbits(23)
    if roll < 0.15:
        return rng.getrandbits(1) << 31 | rng.randint(1, 4) << 23 | rng.getrandbits(23)
    if roll < 0.2:
        return rng.getrandbits(1) << 31 | rng.randint(100, 154) << 23
    return random_fp32(rng, -8, 8)


def random_t(rng, scale):
    roll = rng.random()
    if roll < 0.08:
        return rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000])
    if roll < 0.1:
        return rng.randrange(1, 0x800000)
    if roll < 0.6:
        return f32(rng.uniform(-0.2, 1.0) * scale)
    return random_fp32(rng, -30, 30)


def random_case(rng):
    origin = 0
    node = 0
    for a in range(3):
        o = random_fp32(rng, -10, 20)
        roll = rng.random()
        if roll < 0.3:
            b = near(rng, o)
        elif roll < 0.4:
            b = random_fp32(rng, 100, 127)
            o = random_fp32(rng, 100, 127)
        else:
            b = f32(struct.unpack("<f", struct.pack("<I", o))[0] + rng.uniform(-50, 50))
        b_exponent = max((b >> 23) & 0xFF, (o >> 23) & 0xFF)
        e = min(247, max(1, b_exponent - 7 + rng.randint(-12, 4))) if rng.random() < 0.8 else rng.randint(1, 247)
        node |= b << (32 * a)
        node |= e << (96 + 8 * a)
        origin |= o << (32 * a)
    for c in range(4):
        for k in range(6):
            v = rng.choice([0, 255, rng.getrandbits(8), rng.getrandbits(8), rng.getrandbits(8)])
            node |= v << (120 + 48 * c + 8 * k)
        typ = rng.choice([0, 1, 1, 1, 2, 2, 2, 3])
        node |= (typ << 30 | rng.getrandbits(30)) << (312 + 32 * c)
    inv_dn = inv_up = 0
    negative = []
    for a in range(3):
        d = random_direction(rng)
        dn, up = reciprocal(d)
        inv_dn |= dn << (16 * a)
        inv_up |= up << (16 * a)
        negative.append(d >> 31 == 1)
    scale = 2.0 ** rng.randint(-10, 20)
    tmin = random_t(rng, scale) if rng.random() < 0.5 else 0
    tmax = random_t(rng, scale) if rng.random() < 0.8 else 0x7F800000
    return node, origin, inv_dn, inv_up, tmin, tmax, negative


def float_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def aimed_case(rng):
    """A node around the origin's neighbourhood and a ray aimed near its middle, so that many children hit."""
    scale = 2.0 ** rng.randint(-20, 30)
    node = 0
    origin = 0
    centre = []
    start = []
    for a in range(3):
        b = f32(rng.uniform(-scale, scale))
        unit_exponent = int(math.floor(math.log2(scale))) - 7 + rng.randint(-2, 1)
        e = min(247, max(1, unit_exponent + 127))
        roll = rng.random()
        if roll < 0.3:
            o = near(rng, b)
        elif roll < 0.5:
            o = f32(float_of(b) + rng.uniform(0, 256) * 2.0 ** (e - 127))
        else:
            o = f32(float_of(b) + rng.uniform(-3, 3) * scale)
        node |= b << (32 * a) | e << (96 + 8 * a)
        origin |= o << (32 * a)
        centre.append(float_of(b) + 128 * 2.0 ** (e - 127))
        start.append(float_of(o))
    for c in range(4):
        for a in range(3):
            if rng.random() < 0.8:
                lo = rng.randint(0, 128)
                hi = rng.randint(128, 255)
            else:
                lo = rng.randint(0, 200)
                hi = min(255, lo + rng.randint(0, 120)) if rng.random() < 0.9 else rng.getrandbits(8)
            node |= lo << (120 + 48 * c + 8 * a) | hi << (120 + 48 * c + 24 + 8 * a)
        typ = rng.choice([0, 1, 1, 1, 2, 2, 2, 3])
        node |= (typ << 30 | rng.getrandbits(30)) << (312 + 32 * c)
    inv_dn = inv_up = 0
    negative = []
    stretch = rng.uniform(0.5, 2.0)
    for a in range(3):
        roll = rng.random()
        if roll < 0.06:
            d = rng.choice([0, 0x80000000])
        elif roll < 0.08:
            d = rng.choice([0x7F800000, 0xFF800000])
        else:
            d = f32((centre[a] - start[a]) * stretch * rng.uniform(0.9, 1.1) + rng.uniform(-0.01, 0.01) * scale)
        dn, up = reciprocal(d)
        inv_dn |= dn << (16 * a)
        inv_up |= up << (16 * a)
        negative.append(d >> 31 == 1)
    tmin = rng.choice([0, 0, 0x80000000, f32(rng.uniform(-1, 1)), f32(rng.uniform(0, 2))])
    tmax = rng.choice([0x7F800000, 0x7F800000, f32(rng.uniform(0, 3)), f32(rng.uniform(0.5, 1.5))])
    return node, origin, inv_dn, inv_up, tmin, tmax, negative


def directed_cases():
    """Cancelling base and origin: a plane at zero seen from just beside it, on both sides and both directions."""
    cases = []
    for base, origin_value, direction in ((-2.0**20, -0.001, 1.0), (-2.0**20, 0.001, -1.0),
                                          (2.0**20, 0.001, -1.0), (2.0**20, -0.001, 1.0)):
        node = 0
        origin = 0
        inv_dn = inv_up = 0
        for a in range(3):
            node |= f32(base) << (32 * a) | (140 if base < 0 else 140) << (96 + 8 * a)
            origin |= f32(origin_value) << (32 * a)
            dn, up = reciprocal(f32(direction))
            inv_dn |= dn << (16 * a)
            inv_up |= up << (16 * a)
        for c in range(4):
            for a in range(3):
                lo, hi = (128, 130) if base < 0 else (0, 128)
                lo, hi = (lo - c, hi) if base < 0 else (lo, hi + c)
                node |= lo << (120 + 48 * c + 8 * a) | hi << (120 + 48 * c + 24 + 8 * a)
            node |= (1 << 30 | c) << (312 + 32 * c)
        for tmax in (f32(0.01), f32(0.0005), 0x7F800000):
            cases.append((node, origin, inv_dn, inv_up, 0, tmax, [direction < 0] * 3))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["boxtest", "reciprocal"])
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = []
    if args.kind == "reciprocal":
        directed = [0, 0x80000000, 0x7F800000, 0xFF800000, 1, 0x807FFFFF, f32(1.0), f32(-1.0), f32(3.0),
                    0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000, 0x7E800000, 0x7E800001, 0x7F000000,
                    0x7EFFFFFF, 0x7E7FFFFF, f32(1.0 + 2**-23), f32(2 - 2**-23)]
        values = directed + [random_direction(rng) for _ in range(args.count)]
        for d in values:
            dn, up = reciprocal(d)
            lines.append(f"{d | dn << 32 | up << 48:016x}")
    else:
        cases = directed_cases()
        while len(cases) < args.count:
            cases.append(aimed_case(rng) if rng.random() < 0.7 else random_case(rng))
        for case in cases:
            lines.append(f"{box_line(*case):0194x}")
    with open(args.output, "w") as handle:
        handle.write(f"// generated by tests/units/arith_ref.py {args.kind} --seed {args.seed} --count {args.count}\n")
        handle.write("\n".join(lines) + "\n")
    with open(args.output.replace("vectors", "meta"), "w") as handle:
        handle.write(f"// generated by tests/units/arith_ref.py\n{len(lines):08x}\n")


if __name__ == "__main__":
    main()
