import sys
from dataclasses import replace
from pathlib import Path

if __name__ == "__main__":
    sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import model.traversal as traversal
from model.casefiles import read_case, read_leaves
from model.traversal import reachable_leaves, trace_merged
from test_cases import CASE_NAMES, DIRECTED_NAMES, WALK_NAMES


def leaf_faults(name, number, sent, allowed, hit):
    """Sent leaves outside the allowed set, and for a ray without a hit any allowed leaf never sent."""
    faults = [f"{name} ray {number}: leaf {leaf:#x} is not reachable" for leaf in sorted(set(sent) - set(allowed))]
    if not hit:
        faults += [f"{name} ray {number}: reachable leaf {leaf:#x} never sent"
                   for leaf in sorted(set(allowed) - set(sent))]
    return faults


def test_leaf_files_match_model():
    faults = []
    for name in CASE_NAMES + DIRECTED_NAMES + WALK_NAMES:
        case, _ = read_case(name)
        stored = read_leaves(name, len(case.rays))
        for number, ray in enumerate(case.rays):
            if stored[number] != reachable_leaves(case.scene, ray):
                faults.append(f"{name} ray {number}: leaves.hex differs from the model")
    assert not faults, "\n".join(faults[:20])


def test_walk_sends_only_reachable_leaves():
    faults = []
    for name in CASE_NAMES + DIRECTED_NAMES:
        case, _ = read_case(name)
        allowed = read_leaves(name, len(case.rays))
        for number, ray in enumerate(case.rays):
            sent = []
            result = trace_merged(case.scene, ray, leaf_log=sent)
            faults += leaf_faults(name, number, sent, allowed[number], result.hit)
    assert not faults, "\n".join(faults[:20])


def test_leaf_check_catches_loose_box_test():
    case, _ = read_case("edges")
    allowed = read_leaves("edges", len(case.rays))
    ray = case.rays[3]
    sent = []
    trace_merged(case.scene, ray, leaf_log=sent)
    assert not leaf_faults("edges", 3, sent, allowed[3], True)
    assert leaf_faults("edges", 3, sent + [0x3FFFFFFF], allowed[3], True)
    assert leaf_faults("edges", 3, sent[1:], allowed[3], False) or not sent

    # A box test that takes every child sends leaves outside the set.
    original = traversal.node_test

    def loose(node, view, tmin, tmax):
        result = original(node, view, tmin, tmax)
        return replace(result, hits=(True,) * 4, dists=tuple(tmin for _ in range(4)))

    traversal.node_test = loose
    try:
        sent = []
        trace_merged(case.scene, replace(ray, tmax=ray.tmax), leaf_log=sent)
    finally:
        traversal.node_test = original
    assert leaf_faults("edges", 3, sent, allowed[3], True)


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name}: pass")
