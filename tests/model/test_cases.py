import sys
from pathlib import Path

if __name__ == "__main__":
    sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from dataclasses import replace

import model.traversal as traversal
from model.casefiles import expect_fields, expect_word, read_case, read_walks
from model.numbers import fp32_from_bits
from model.traversal import effective_any_hit, trace_merged
from model.triangle import brute_force

CASE_NAMES = ("workload", "random", "edges", "deep", "conflict", "anyhit")
DIRECTED_NAMES = ("limits", "spill")  # not harvested for the box vectors
WALK_NAMES = ("boxes",)  # box cases on private nodes, with walks.hex


def check_ray(scene, ray, result):
    """Compare one traced ray with brute force; returns a list of faults."""
    origin = tuple(fp32_from_bits(bits) for bits in ray.origin)
    direction = tuple(fp32_from_bits(bits) for bits in ray.direction)
    hits = brute_force(scene.triangles, origin, direction, fp32_from_bits(ray.tmin), fp32_from_bits(ray.tmax),
                       ray.flags, scene.cull_modes)
    distance = fp32_from_bits(result.distance_bits)
    if result.ended:
        if not effective_any_hit(scene, ray.flags):
            return ["ended without the any-hit flag"]
        true = [h for h in hits if h.prim == result.prim and h.distance == distance and h.opaque]
        return [] if result.hit and true else [f"any-hit result {distance} prim {result.prim:#x} is no opaque hit"]
    if not hits:
        if result.hit or result.distance_bits != ray.tmax:
            return [f"hit at {distance} where brute force has none"]
        return []
    closest = min(h.distance for h in hits)
    if not result.hit:
        return [f"missed the hit at {closest}"]
    if distance != closest:
        return [f"distance {distance} against {closest}"]
    if result.prim not in {h.prim for h in hits if h.distance == closest}:
        return [f"prim {result.prim:#x} not at the closest distance {closest}"]
    return []


def check_case(name):
    case, expect = read_case(name)
    faults = []
    for number, ray in enumerate(case.rays):
        result = trace_merged(case.scene, ray)
        if expect_word(result) != expect[number]:
            faults.append(f"{name} ray {number}: expect.hex differs from the model ({expect_fields(expect[number])})")
        for fault in check_ray(case.scene, ray, result):
            faults.append(f"{name} ray {number}: {fault}")
    return faults


def test_cases_match_brute_force():
    faults = []
    for name in CASE_NAMES + DIRECTED_NAMES + WALK_NAMES:
        faults += check_case(name)
    assert not faults, "\n".join(faults[:20])


def walk_faults(name):
    case, _ = read_case(name)
    stored = read_walks(name, len(case.rays))
    faults = []
    for number, ray in enumerate(case.rays):
        walk = []
        trace_merged(case.scene, ray, walk_log=walk)
        if walk != stored[number]:
            faults.append(f"{name} ray {number}: walks.hex gives {stored[number]}, the model {walk}")
    return faults


def test_walk_files_match_model():
    faults = []
    for name in WALK_NAMES:
        faults += walk_faults(name)
    assert not faults, "\n".join(faults[:20])


def test_walk_check_catches_wrong_order():
    original = traversal.node_test

    # equal distances sorted to the higher child index
    def higher_first(node, view, tmin, tmax):
        result = original(node, view, tmin, tmax)
        taken = sorted((c for c in range(4) if result.hits[c]), key=lambda c: (result.dists[c], -c))
        return replace(result, order=tuple(taken + [c for c in range(4) if not result.hits[c]]))

    traversal.node_test = higher_first
    try:
        faults = walk_faults("boxes")
    finally:
        traversal.node_test = original
    assert faults


def test_check_catches_wrong_results():
    from dataclasses import replace
    case, _ = read_case("edges")
    ray = case.rays[0]
    result = trace_merged(case.scene, ray)
    assert not check_ray(case.scene, ray, result)
    assert check_ray(case.scene, ray, replace(result, distance_bits=result.distance_bits + 1))
    assert check_ray(case.scene, ray, replace(result, hit=False, distance_bits=ray.tmax, prim=0))
    assert check_ray(case.scene, ray, replace(result, prim=0xDEAD))
    assert check_ray(case.scene, ray, replace(result, ended=True))


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name}: pass")
