import math
from dataclasses import dataclass, field
from fractions import Fraction

from .nodeword import EMPTY, INTERNAL, LEAF, Child, NodeWord, leaf_address
from .numbers import fp32_bits


# TREE

@dataclass(eq=False)
class Leaf:
    triangles: list


@dataclass(eq=False)
class Inner:
    children: list
    base: tuple = None  # forced FP32 base per axis
    exponents: tuple = None  # forced scale exponents


@dataclass(eq=False)
class Raw:
    """A child slot written as given, for empty children and deliberately wrong boxes."""
    kind: int
    lower: tuple
    upper: tuple
    index: int = 0
    target: object = None  # a Leaf whose triangles the slot points at


@dataclass
class Layout:
    nodes: dict
    triangles: list
    depth: int
    indices: dict = field(default_factory=dict)


# BUILDER

def centroid(triangle, axis):
    return triangle.v0[axis] + triangle.v1[axis] + triangle.v2[axis]


def split(triangles, parts):
    """Median split on the axis of largest centroid extent, repeated until there are `parts` groups."""
    groups = [list(triangles)]
    while len(groups) < parts:
        groups.sort(key=len, reverse=True)
        largest = groups.pop(0)
        if len(largest) < 2:
            groups.append(largest)
            break
        extents = []
        for axis in range(3):
            values = [centroid(t, axis) for t in largest]
            extents.append(max(values) - min(values))
        axis = extents.index(max(extents))
        largest.sort(key=lambda t: (centroid(t, axis), t.prim))
        half = len(largest) // 2
        groups += [largest[:half], largest[half:]]
    return groups


def build(triangles, leaf_size):
    """A four-wide tree over the triangles, with leaves of at most leaf_size triangles."""
    groups = split(triangles, 4)
    children = []
    for group in groups:
        if len(group) <= leaf_size:
            children.append(Leaf(group))
        else:
            children.append(build(group, leaf_size))
    return Inner(children)


# LAYOUT AND QUANTIZATION

def bounds(item):
    if isinstance(item, Raw):
        return bounds(item.target) if item.target is not None else None
    if isinstance(item, Leaf):
        points = [v for t in item.triangles for v in (t.v0, t.v1, t.v2)]
        lower = tuple(min(p[axis] for p in points) for axis in range(3))
        upper = tuple(max(p[axis] for p in points) for axis in range(3))
        return lower, upper
    boxes = [bounds(child) for child in item.children if not isinstance(child, Raw)]
    boxes = [box for box in boxes if box is not None]
    lower = tuple(min(box[0][axis] for box in boxes) for axis in range(3))
    upper = tuple(max(box[1][axis] for box in boxes) for axis in range(3))
    return lower, upper


def scale_exponent(extent):
    """Smallest biased exponent whose 255 steps reach the extent."""
    for exponent in range(1, 248):
        if 255 * Fraction(2) ** (exponent - 127) >= extent:
            return exponent
    raise ValueError(f"extent {extent} too large for a node")


def quantize(node, boxes):
    """Node base, exponents and child offsets, rounded outwards so every child box holds its contents."""
    live = [box for box in boxes if box is not None]
    base = node.base or tuple(min(box[0][axis] for box in live) for axis in range(3))
    if node.exponents:
        exponents = node.exponents
    else:
        exponents = tuple(scale_exponent(Fraction(max(box[1][axis] for box in live)) - Fraction(base[axis]))
                          for axis in range(3))
    offsets = []
    for box in boxes:
        if box is None:
            offsets.append(None)
            continue
        lower = []
        upper = []
        for axis in range(3):
            step = Fraction(2) ** (exponents[axis] - 127)
            low = math.floor((Fraction(box[0][axis]) - Fraction(base[axis])) / step)
            high = math.ceil((Fraction(box[1][axis]) - Fraction(base[axis])) / step)
            if not 0 <= low <= high <= 255:
                raise ValueError(f"offsets {low}, {high} out of range on axis {axis}")
            lower.append(low)
            upper.append(high)
        offsets.append((tuple(lower), tuple(upper)))
    return base, exponents, offsets


def layout(root, index_of=None):
    """Node words and triangle order of a tree. index_of maps the pre-order node number to a node index."""
    index_of = index_of or (lambda number: number)
    nodes = {}
    triangles = []
    leaf_addresses = {}
    indices = {}

    def place_leaf(leaf):
        if id(leaf) not in leaf_addresses:
            leaf_addresses[id(leaf)] = leaf_address(len(triangles), len(leaf.triangles))
            triangles.extend(leaf.triangles)
        return leaf_addresses[id(leaf)]

    def number_nodes(node):
        indices[id(node)] = index_of(len(indices))
        for child in node.children:
            if isinstance(child, Inner):
                number_nodes(child)

    def emit(node):
        boxes = [bounds(child) if not isinstance(child, Raw) else None for child in node.children]
        base, exponents, offsets = quantize(node, boxes)
        children = []
        depth = 1
        for child, offset in zip(node.children, offsets):
            if isinstance(child, Raw):
                index = place_leaf(child.target) if child.target is not None else child.index
                children.append(Child(child.kind, index, child.lower, child.upper))
            elif isinstance(child, Leaf):
                children.append(Child(LEAF, place_leaf(child), offset[0], offset[1]))
            else:
                children.append(Child(INTERNAL, indices[id(child)], offset[0], offset[1]))
                depth = max(depth, 1 + emit(child))
        while len(children) < 4:
            children.append(Child(EMPTY, 0, (0, 0, 0), (0, 0, 0)))
        word = NodeWord(tuple(fp32_bits(b) for b in base), tuple(exponents), tuple(children))
        if indices[id(node)] in nodes:
            raise ValueError(f"node index {indices[id(node)]} used twice")
        nodes[indices[id(node)]] = word
        return depth

    number_nodes(root)
    depth = emit(root)
    return Layout(nodes, triangles, depth, indices)
