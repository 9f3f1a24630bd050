import random
import sys
from fractions import Fraction
from pathlib import Path

if __name__ == "__main__":
    sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.bvh import build, layout
from model.casefiles import read_case
from model.nodeword import INTERNAL, LEAF, NodeWord, leaf_range
from model.numbers import fp32_flushed
from model.scenes import Soup, random_triangle
from test_cases import CASE_NAMES, DIRECTED_NAMES


def subtree_triangles(nodes, triangles, kind, index):
    if kind == LEAF:
        first, count = leaf_range(index)
        return triangles[first:first + count]
    found = []
    for child in nodes[index].children:
        if child.kind in (INTERNAL, LEAF):
            found += subtree_triangles(nodes, triangles, child.kind, child.index)
    return found


def containment_faults(nodes, triangles):
    """Children whose quantized box does not hold every vertex below them, and the count of inverted boxes."""
    faults = []
    inverted = 0
    for index, node in nodes.items():
        for c, child in enumerate(node.children):
            if child.kind not in (INTERNAL, LEAF):
                continue
            if any(child.lower[axis] > child.upper[axis] for axis in range(3)):
                inverted += 1
                continue
            below = subtree_triangles(nodes, triangles, child.kind, child.index)
            if not below:
                faults.append(f"node {index} child {c} holds no triangle")
            for axis in range(3):
                step = Fraction(2) ** (node.exponents[axis] - 127)
                base = Fraction(fp32_flushed(node.base_bits[axis]))
                lower = base + child.lower[axis] * step
                upper = base + child.upper[axis] * step
                for triangle in below:
                    for vertex in (triangle.v0, triangle.v1, triangle.v2):
                        if not lower <= Fraction(vertex[axis]) <= upper:
                            faults.append(f"node {index} child {c} axis {axis} misses {vertex[axis]}")
    return faults, inverted


def test_generated_boxes_contain_their_triangles():
    inverted = 0
    for name in CASE_NAMES + DIRECTED_NAMES:
        case, _ = read_case(name)
        nodes = {index: NodeWord.unpack(word) for index, word in case.scene.nodes.items()}
        faults, count = containment_faults(nodes, case.scene.triangles)
        assert not faults, f"{name}: " + "\n".join(faults[:10])
        assert all(node.exponents[axis] in range(1, 248) for node in nodes.values() for axis in range(3))
        inverted += count
    assert inverted == 1, "only the edges case has a box with lower above upper"


def test_builder_at_many_scales():
    generator = random.Random(31)
    for scale in (1e-20, 1e-3, 1.0, 7.0, 1e5, 3e12, 1e30):
        soup = Soup()
        for _ in range(200):
            random_triangle(generator, soup, 10.0 * scale, generator.choice((0.01, 1.0, 3.0)) * scale, True)
        placed = layout(build(soup.triangles, generator.randint(1, 16)))
        faults, inverted = containment_faults(placed.nodes, placed.triangles)
        assert not faults and not inverted, f"scale {scale}: " + "\n".join(faults[:10])
        assert sorted(t.prim for t in placed.triangles) == sorted(t.prim for t in soup.triangles)


def test_node_word_round_trip():
    generator = random.Random(32)
    for _ in range(200):
        word = generator.getrandbits(448) & ~(((1 << 8) - 1) << 120)
        assert NodeWord.unpack(word).pack() == word


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name}: pass")
