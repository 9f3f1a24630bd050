import random
import sys
from fractions import Fraction
from pathlib import Path

if __name__ == "__main__":
    sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import model.boxtest as boxtest
from model.casefiles import CASES, read_case, read_words
from model.nodeword import INTERNAL, LEAF, NodeWord
from model.numbers import INF, exact_sum, fp32_flushed, round_down, round_up
from model.vectors import (box_cases, box_vector, cancelling_case, directed_cases, negative_direction_case,
                           random_case, review_case)
from test_cases import CASE_NAMES


def exact_interval(case, c):
    """Exact [near, far] of child c, None when no true hit can be asked for."""
    node = NodeWord.unpack(case.word)
    child = node.children[c]
    near = fp32_flushed(case.tmin)
    far = fp32_flushed(case.tmax)
    for axis in range(3):
        direction = fp32_flushed(case.direction[axis])
        if direction in (INF, -INF):
            return None
        origin = Fraction(fp32_flushed(case.origin[axis]))
        step = Fraction(2) ** (node.exponents[axis] - 127)
        base = Fraction(fp32_flushed(node.base_bits[axis]))
        lower = base + child.lower[axis] * step
        upper = base + child.upper[axis] * step
        if lower > upper:
            return None
        if direction == 0:
            if not lower <= origin <= upper:
                return None
            continue
        first = (lower - origin) / Fraction(direction)
        second = (upper - origin) / Fraction(direction)
        near = max(near, min(first, second))
        far = min(far, max(first, second))
    return (near, far) if near <= far else None


def faults_of(case, planes=boxtest.specified_planes):
    """True hits that the box test drops or places too far."""
    result = case.run(planes)
    node = NodeWord.unpack(case.word)
    faults = []
    for c in range(4):
        if node.children[c].kind not in (INTERNAL, LEAF):
            continue
        interval = exact_interval(case, c)
        if interval is None:
            continue
        if not result.hits[c]:
            faults.append(f"child {c} missed, exact interval {float(interval[0])} to {float(interval[1])}")
        elif result.dists[c] > interval[0]:
            faults.append(f"child {c} dist {result.dists[c]} beyond exact entry {float(interval[0])}")
    return faults


def sign_chosen_planes(scaled_lower, scaled_upper, diff_lo, diff_hi, negative):
    """The rejected rule: the entry plane, picked by the direction's sign, takes the lower difference."""
    if negative:
        return round_up(exact_sum(scaled_lower, diff_hi)), round_down(exact_sum(scaled_upper, diff_lo))
    return round_down(exact_sum(scaled_lower, diff_lo)), round_up(exact_sum(scaled_upper, diff_hi))


def single_difference_planes(scaled_lower, scaled_upper, diff_lo, diff_hi, negative):
    """The first plan's rule: one difference, rounded up, for both planes."""
    return round_down(exact_sum(scaled_lower, diff_hi)), round_up(exact_sum(scaled_upper, diff_hi))


def test_review_cancellation_case():
    case = review_case()
    result = case.run()
    assert result.hits[1], "plane at x = 0 missed from x = -0.001"
    assert result.dists[1] <= Fraction(1, 1000)
    assert not faults_of(case)


def test_negative_direction_case():
    case = negative_direction_case()
    result = case.run()
    assert result.hits[0] and result.dists[0] <= 0.25
    assert not faults_of(case)


def test_wrong_plane_rules_are_caught():
    assert faults_of(negative_direction_case(), sign_chosen_planes)
    assert faults_of(review_case(), single_difference_planes)


def test_random_cases_are_conservative():
    generator = random.Random(11)
    cases = directed_cases()
    cases += [random_case(generator) for _ in range(3000)]
    cases += [cancelling_case(generator) for _ in range(2000)]
    faults = []
    asked = 0
    for number, case in enumerate(cases):
        asked += sum(exact_interval(case, c) is not None for c in range(4))
        faults += [f"case {number}: {fault}" for fault in faults_of(case)]
    assert not faults, "\n".join(faults[:20])
    assert asked > 2500, f"only {asked} children had a true hit"


def test_exact_fallback_agrees():
    """The double fast path of exact_sum gives the same tests as Fractions throughout."""
    generator = random.Random(12)
    cases = [random_case(generator) for _ in range(400)] + [cancelling_case(generator) for _ in range(400)]
    fast = [case.run() for case in cases]
    original = boxtest.exact_sum
    boxtest.exact_sum = lambda a, b: a + b if INF in (abs(a), abs(b)) else Fraction(a) + Fraction(b)
    try:
        slow = [case.run() for case in cases]
    finally:
        boxtest.exact_sum = original
    assert fast == slow


def test_boxtest_vectors_match_model():
    vectors = read_words(CASES / "boxtest" / "vectors.hex")
    meta = read_words(CASES / "boxtest" / "meta.hex")
    cases = [read_case(name)[0] for name in CASE_NAMES]
    expected = [box_vector(case) for case in box_cases(cases)]
    assert meta[0] == len(vectors) == len(expected)
    assert all(vectors[i] == expected[i] for i in range(len(expected)))


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name}: pass")
