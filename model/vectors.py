import math
import random
from dataclasses import dataclass, replace

from .boxtest import RayView, child_bounds, node_test
from .casefiles import CASES, Case, write_words
from .nodeword import EMPTY, EMPTY_ALT, INTERNAL, LEAF, Child, NodeWord, leaf_address, tile_node_data
from .numbers import BF16_MAX, INF, bf16_bits, fp32_bits, fp32_flushed, fp32_round, reciprocal, reciprocal_bits
from .traversal import Ray, Scene, trace_merged
from .triangle import Triangle

BOX_VECTORS = 4096
RECIPROCAL_VECTORS = 4096


@dataclass(frozen=True)
class BoxCase:
    word: int  # node word
    origin: tuple  # FP32 bits
    direction: tuple  # FP32 bits
    tmin: int  # FP32 bits
    tmax: int  # FP32 bits

    def view(self):
        inverses = [reciprocal(bits) for bits in self.direction]
        return RayView(tuple(fp32_flushed(bits) for bits in self.origin),
                       tuple(low for low, _ in inverses), tuple(high for _, high in inverses))

    def run(self, planes=None):
        node = NodeWord.unpack(self.word)
        arguments = {} if planes is None else {"planes": planes}
        return node_test(node, self.view(), fp32_flushed(self.tmin), fp32_flushed(self.tmax), **arguments)


# RANDOM NODES AND RAYS

SPECIAL_DIRECTIONS = (0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x00000001, 0x807FFFFF, 0x00800000,
                      0x80800000, 0x7F7FFFFF, 0xFF000000, 0x3F800000, 0xBF800000, 0x01000000, 0x7E800000)
SPECIAL_TIMES = (0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x00000010, 0x80000010, 0x7F7FFFFF,
                 0x00800000, 0x3F800000, 0xBF800000)


def fp32(value):
    return fp32_bits(fp32_round(value))


def random_bits(generator):
    while True:
        bits = generator.getrandbits(32)
        if bits & 0x7F800000 != 0x7F800000 or bits & 0x7FFFFF == 0:
            return bits


def random_node(generator, magnitude):
    base = []
    exponents = []
    for _ in range(3):
        if generator.random() < 0.1:
            base.append(0.0)
        else:
            base.append(fp32_round(generator.choice((-1, 1)) * generator.uniform(0.5, 1.0) * 2.0 ** magnitude))
        exponent = 127 + magnitude - generator.randint(0, 16)
        if generator.random() < 0.05:
            exponent = generator.randint(1, 247)
        exponents.append(min(247, max(1, exponent)))
    children = []
    for _ in range(4):
        kind = generator.choice((INTERNAL, LEAF, INTERNAL, LEAF, INTERNAL, LEAF, EMPTY, EMPTY_ALT))
        lower = []
        upper = []
        for _ in range(3):
            low, high = sorted(generator.randrange(256) for _ in range(2))
            shape = generator.random()
            if shape < 0.1:
                high = low
            elif shape < 0.15:
                low, high = high, low
            lower.append(low)
            upper.append(high)
        children.append(Child(kind, generator.getrandbits(30), tuple(lower), tuple(upper)))
    return NodeWord(tuple(fp32_bits(b) for b in base), tuple(exponents), tuple(children))


def plane(node, axis, offset):
    return fp32_flushed(node.base_bits[axis]) + offset * 2.0 ** (node.exponents[axis] - 127)


def random_origin(generator, node):
    origin = []
    for axis in range(3):
        choice = generator.random()
        if choice < 0.3:
            # within a few FP32 steps of a plane, where the difference cancels
            position = plane(node, axis, generator.randrange(256))
            position = fp32_round(position)
            step = 2.0 ** (math.frexp(position)[1] - 24) if position else 2.0 ** -100
            position += generator.randint(-3, 3) * step * generator.choice((1, 2 ** -20, 2 ** 10))
        else:
            position = plane(node, axis, generator.uniform(-64, 320))
        origin.append(fp32(position))
    return tuple(origin)


def random_case(generator, special=0.15):
    magnitude = generator.choice((-40, -8, -2, 0, 3, 6, 10, 14, 20, 24, 30, 60, 100))
    node = random_node(generator, magnitude)
    origin = random_origin(generator, node)
    reach = 2.0 ** generator.randint(-20, 20)
    if generator.random() < 0.7:
        child = node.children[generator.randrange(4)]
        target = [plane(node, axis, generator.uniform(min(child.lower[axis], child.upper[axis]),
                                                        max(child.lower[axis], child.upper[axis])))
                  for axis in range(3)]
        direction = [fp32(min(BF16_MAX, max(-BF16_MAX, (target[axis] - fp32_flushed(origin[axis])) / reach)))
                     for axis in range(3)]
    else:
        direction = [fp32(generator.gauss(0, 1) * 2.0 ** generator.randint(-30, 30)) for _ in range(3)]
    for axis in range(3):
        if generator.random() < special:
            direction[axis] = generator.choice(SPECIAL_DIRECTIONS)
    tmin = generator.choice((fp32(0.0), fp32(0.0), fp32(reach * generator.uniform(0, 1.2)),
                             fp32(-reach * generator.uniform(0, 4)), generator.choice(SPECIAL_TIMES)))
    tmax = generator.choice((fp32(INF), fp32(INF), fp32(reach * generator.uniform(0.5, 4)),
                             fp32(reach * generator.uniform(0.5, 4)), fp32(1e30), generator.choice(SPECIAL_TIMES)))
    return BoxCase(node.pack(), origin, tuple(direction), tmin, tmax)


def cancelling_case(generator):
    """A node far from the origin whose offsets bring one plane right next to it."""
    magnitude = generator.randint(8, 40)
    node = random_node(generator, magnitude)
    axis = generator.randrange(3)
    child_index = generator.randrange(4)
    child = node.children[child_index]
    offset = child.lower[axis] if generator.random() < 0.5 else child.upper[axis]
    position = plane(node, axis, offset)
    gap = generator.choice((1e-3, 1e-6, 2.0 ** -20, 0.37)) * generator.choice((1, -1))
    lower = tuple(min(child.lower[k], child.upper[k]) for k in range(3))
    upper = tuple(max(child.lower[k], child.upper[k]) for k in range(3))
    origin = [fp32(plane(node, k, generator.uniform(lower[k], upper[k]))) for k in range(3)]
    origin[axis] = fp32(position + gap)
    direction = [fp32(generator.gauss(0, 0.1)) for _ in range(3)]
    direction[axis] = fp32(-math.copysign(1.0, gap) * generator.uniform(0.5, 2.0))
    children = list(node.children)
    children[child_index] = Child(generator.choice((INTERNAL, LEAF)), child.index, lower, upper)
    node = NodeWord(node.base_bits, node.exponents, tuple(children))
    tmax = fp32(abs(gap) * generator.choice((2.0, 10.0, 1e6)))
    return BoxCase(node.pack(), tuple(origin), tuple(direction), fp32(0.0), tmax)


def short_value(generator):
    """A significand of one to three bits, as the exact sums and their rounding boundaries need."""
    return generator.choice((1.0, 1.0, 1.5, 1.25, 1.75, 1.125, 1.375, 1.625, 1.875))


def short_offset(generator):
    if generator.random() < 0.3:
        return generator.randrange(256)
    return min(255, int(short_value(generator) * 8) << generator.randint(0, 4) >> 3)


def aligned_case(generator):
    """Differences and scaled offsets with short significands, zero to eleven binades apart, so that the plane
    adders align, cancel and lose single bits at every shift."""
    magnitude = generator.randint(-12, 12)
    base = []
    exponents = []
    origin = []
    for _ in range(3):
        scale = magnitude + generator.randint(-2, 2)
        exponents.append(127 + scale)
        position = generator.choice((-1, 1)) * short_value(generator) * 2.0 ** (scale + generator.randint(0, 12))
        difference = generator.choice((-1, 1)) * short_value(generator) * 2.0 ** (scale + generator.randint(-4, 11))
        base.append(position)
        origin.append(position - difference)
    children = []
    for _ in range(4):
        kind = generator.choice((INTERNAL, INTERNAL, INTERNAL, LEAF, EMPTY))
        lower = []
        upper = []
        for _ in range(3):
            low, high = sorted((short_offset(generator), short_offset(generator)))
            lower.append(low)
            upper.append(high)
        children.append(Child(kind, 0, tuple(lower), tuple(upper)))
    node = NodeWord(tuple(fp32(b) for b in base), tuple(exponents), tuple(children))
    child = children[generator.randrange(4)]
    target = [plane(node, axis, generator.uniform(child.lower[axis], child.upper[axis])) for axis in range(3)]
    reach = 2.0 ** generator.randint(-6, 6)
    direction = [(target[axis] - origin[axis]) * reach for axis in range(3)]
    if generator.random() < 0.5:
        # powers of two, whose inverses are exact, aimed roughly
        direction = [math.copysign(2.0 ** round(math.log2(abs(d))), d) if d else d for d in direction]
    direction = [fp32(d) for d in direction]
    tmin = generator.choice((fp32(0.0), fp32(0.0), fp32(-INF), fp32(generator.uniform(0, 1) / reach)))
    tmax = generator.choice((fp32(INF), fp32(INF), fp32(1e30), fp32(generator.uniform(1, 64) / reach)))
    return BoxCase(node.pack(), tuple(fp32(o) for o in origin), tuple(direction), tmin, tmax)


def review_case():
    """Base x = -2^20 with exponent 140; offset 128 puts a plane at x = 0, and the ray starts at x = -0.001."""
    children = (Child(LEAF, 0, (0, 0, 0), (1, 1, 1)), Child(LEAF, 1, (128, 0, 0), (128, 1, 1)),
                Child(EMPTY, 0, (0, 0, 0), (0, 0, 0)), Child(EMPTY, 0, (0, 0, 0), (0, 0, 0)))
    node = NodeWord((fp32(-2.0 ** 20), fp32(0.0), fp32(0.0)), (140, 127, 127), children)
    return BoxCase(node.pack(), (fp32(-0.001), fp32(0.5), fp32(0.5)), (fp32(1.0), fp32(0.0), fp32(0.0)),
                   fp32(0.0), fp32(0.01))


def negative_direction_case():
    """Base 0 and scale 1 with a flat child at offset 100, and a ray at x = 100.25 going towards -x."""
    children = (Child(LEAF, 0, (100, 0, 0), (100, 4, 4)), Child(EMPTY, 0, (0, 0, 0), (0, 0, 0)),
                Child(EMPTY, 0, (0, 0, 0), (0, 0, 0)), Child(EMPTY, 0, (0, 0, 0), (0, 0, 0)))
    node = NodeWord((fp32(0.0), fp32(0.0), fp32(0.0)), (127, 127, 127), children)
    return BoxCase(node.pack(), (fp32(100.25), fp32(1.0), fp32(1.0)), (fp32(-1.0), fp32(0.0), fp32(0.0)),
                   fp32(0.0), fp32(INF))


def directed_cases():
    cases = [review_case(), negative_direction_case()]
    same = (Child(LEAF, 0, (10, 10, 10), (20, 20, 20)),) * 4
    flat = NodeWord((fp32(1.0), fp32(2.0), fp32(3.0)), (120, 120, 120), same)
    for direction in ((1.0, 0.0, 0.0), (-1.0, -0.0, 0.0), (0.0, 0.0, 0.0), (-0.0, -0.0, -0.0), (INF, 1.0, -INF),
                      (1e38, -1e38, 3e-38), (2.0 ** -126, -(2.0 ** 127), 1.0)):
        for tmin, tmax in ((0.0, INF), (-INF, INF), (5.0, 1.0), (0.0, 0.0), (INF, INF)):
            origin = (fp32(1.0 + 15 * 2.0 ** -7), fp32(2.0 + 15 * 2.0 ** -7), fp32(3.0 + 15 * 2.0 ** -7))
            cases.append(BoxCase(flat.pack(), origin, tuple(fp32(d) for d in direction), fp32(tmin), fp32(tmax)))

    # a zero times an infinity on one plane and a finite product on the other
    skewed = (Child(INTERNAL, 5, (0, 0, 0), (0, 9, 9)), Child(LEAF, 6, (4, 0, 0), (2, 9, 9)),
              Child(INTERNAL, 7, (0, 0, 0), (8, 9, 9)), Child(EMPTY_ALT, 8, (0, 0, 0), (255, 255, 255)))
    node = NodeWord((fp32(0.0), fp32(0.0), fp32(0.0)), (127, 127, 127), skewed)
    for direction in ((0.0, 1.0, 1.0), (-0.0, 1.0, 1.0), (1.0, 1.0, 1.0), (-1.0, 0.5, 0.5)):
        for x in (0.0, 2.0, 4.0, -0.0):
            cases.append(BoxCase(node.pack(), (fp32(x), fp32(1.0), fp32(1.0)), tuple(fp32(d) for d in direction),
                                 fp32(0.0), fp32(INF)))

    # a difference beyond the bf16 range rounds to infinity on one side
    wide = NodeWord((fp32(3e38), fp32(0.0), fp32(0.0)), (247, 127, 127),
                    (Child(LEAF, 1, (0, 0, 0), (255, 4, 4)),) + (Child(EMPTY, 0, (0, 0, 0), (0, 0, 0)),) * 3)
    for direction in ((1.0, 0.0, 0.0), (INF, 0.0, 0.0), (-1.0, 0.0, 0.0), (0.0, 0.0, 0.0)):
        cases.append(BoxCase(wide.pack(), (fp32(-3e38), fp32(1.0), fp32(1.0)), tuple(fp32(d) for d in direction),
                             fp32(0.0), fp32(INF)))
    return cases


# BOUNDARY VARIANTS
# The t-max is set on the entry of a taken child or just below it, and the t-min on its exit or just above it,
# so that a box test that moves either bound by one step changes the hit mask.

def fp32_step(bits, up):
    """Next FP32 number above or below, skipping subnormals, which count as zeros."""
    if bits & 0x7FFFFFFF == 0:
        return 0x00800000 if up else 0x80800000
    if bool(bits >> 31) != up:
        following = bits + 1
    else:
        following = bits - 1
    if following & 0x7F800000 == 0:
        return 0
    return following


def bf16_step(bits, up):
    """Next bf16 number above or below, as FP32 bits."""
    if bits & 0x7FFFFFFF == 0:
        return 0x00800000 if up else 0x80800000
    following = bits + 0x10000 if bool(bits >> 31) != up else bits - 0x10000
    if following & 0x7F800000 == 0:
        return 0
    return following


def boundary_cases(case, generator):
    result = case.run()
    taken = [c for c in range(4) if result.hits[c]]
    if not taken:
        return []
    entry, exit_ = child_bounds(NodeWord.unpack(case.word), case.view())[generator.choice(taken)]
    variants = []
    if not math.isinf(entry):
        bits = fp32_bits(entry) if entry != 0 else 0
        for tmax in (bits, fp32_step(bits, False), bf16_step(bits, False)):
            variants.append(replace(case, tmax=tmax))
    if not math.isinf(exit_):
        bits = fp32_bits(exit_) if exit_ != 0 else 0
        for tmin in (bits, fp32_step(bits, True), bf16_step(bits, True)):
            variants.append(replace(case, tmin=tmin))
    return variants


def mirrored(case):
    """Children 0 and 1 copied into 3 and 2, so that each box is tested by both halves of the tester and the two
    copies tie."""
    node = NodeWord.unpack(case.word)
    first, second = (Child(INTERNAL, child.index, child.lower, child.upper) for child in node.children[:2])
    return replace(case, word=NodeWord(node.base_bits, node.exponents, (first, second, second, first)).pack())


# NODE WALKS
# Each box case becomes a ray of its own whose root is a private copy of the node. Every child that the box test
# may take leads to a private node with empty children, or to a leaf of one degenerate triangle, so that the ray
# requests the internal children that it hits, nearest first, and every request misses the node buffer.

WALK_BASES = 1200
WALK_CANCELLING = 300
WALK_ALIGNED = 1600


def walks_case():
    generator = random.Random(11)
    bases = directed_cases()
    bases += [cancelling_case(generator) for _ in range(WALK_CANCELLING)]
    bases += [random_case(generator) for _ in range(WALK_BASES)]
    bases += [aligned_case(generator) for _ in range(WALK_ALIGNED)]
    cases = []
    for base in bases:
        if generator.random() < 0.6:
            base = mirrored(base)
        variants = boundary_cases(base, generator)
        if variants:
            cases += [base, generator.choice(variants)]
        elif generator.random() < 0.3:
            cases.append(base)

    empty = Child(EMPTY, 0, (0, 0, 0), (0, 0, 0))
    empty_node = NodeWord((0, 0, 0), (127, 127, 127), (empty,) * 4).pack()
    nodes = {}
    rays = []
    index = 0
    for tag, case in enumerate(cases):
        node = NodeWord.unpack(case.word)
        root = index
        index += 1
        children = []
        for c, child in enumerate(node.children):
            if child.kind == INTERNAL or (child.kind == LEAF and generator.random() < 0.75):
                nodes[index] = empty_node
                children.append(Child(INTERNAL, index, child.lower, child.upper))
                index += 1
            elif child.kind == LEAF:
                children.append(Child(LEAF, leaf_address(c, 1), child.lower, child.upper))
            else:
                children.append(child)
        nodes[root] = NodeWord(node.base_bits, node.exponents, tuple(children)).pack()
        rays.append(Ray(case.origin, case.direction, case.tmin, case.tmax, root, 0, tag))
    corner = (0.0, 0.0, 0.0)
    triangles = [Triangle(corner, corner, corner, 0x2000 + k, True) for k in range(4)]
    return Case("boxes", Scene(nodes, triangles), rays, 2, walks=True)


# VECTOR FILES

def box_vector(case):
    result = case.run()
    inverses = [reciprocal_bits(bits) for bits in case.direction]
    word = tile_node_data(case.word)
    for axis in range(3):
        word |= case.origin[axis] << (440 + 32 * axis)
        word |= inverses[axis][0] << (536 + 16 * axis)
        word |= inverses[axis][1] << (584 + 16 * axis)
    word |= case.tmin << 632
    word |= case.tmax << 664
    word |= result.hit_mask << 696
    for c in range(4):
        word |= bf16_bits(result.dists[c]) << (700 + 16 * c)
    for position, c in enumerate(result.order):
        word |= c << (764 + 2 * position)
        word |= int(result.hits[c]) << (772 + position)
    return word


def harvested_cases(cases, generator, count):
    log = []
    for case in cases:
        for ray in case.rays:
            trace_merged(case.scene, ray, log)
    picks = generator.sample(log, count)
    return [BoxCase(word, ray.origin, ray.direction, ray.tmin, tmax) for word, ray, tmax in picks]


def box_cases(cases):
    generator = random.Random(7)
    chosen = directed_cases()
    chosen += harvested_cases(cases, generator, 1024)
    chosen += [cancelling_case(generator) for _ in range(512)]
    while len(chosen) < BOX_VECTORS:
        chosen.append(random_case(generator))
    return chosen


def reciprocal_inputs():
    generator = random.Random(8)
    values = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
              0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x40400000, 0xC0400000]
    for exponent in range(-126, 128):
        for mantissa in (0, 1, 0x7FFFFF, 0x400000):
            bits = ((exponent + 127) << 23) | mantissa
            values += [bits, bits | 0x80000000]
    while len(values) < RECIPROCAL_VECTORS - 1024:
        values.append(random_bits(generator))
    while len(values) < RECIPROCAL_VECTORS:
        values.append(fp32(generator.uniform(-8, 8)))
    return values


def write_vectors(cases, folder=CASES):
    box_folder = folder / "boxtest"
    box_folder.mkdir(parents=True, exist_ok=True)
    vectors = [box_vector(case) for case in box_cases(cases)]
    write_words(box_folder / "vectors.hex", vectors, 776)
    write_words(box_folder / "meta.hex", [len(vectors)], 32)

    reciprocal_folder = folder / "reciprocal"
    reciprocal_folder.mkdir(parents=True, exist_ok=True)
    words = []
    for bits in reciprocal_inputs():
        low, high = reciprocal_bits(bits)
        words.append(bits | low << 32 | high << 48)
    write_words(reciprocal_folder / "vectors.hex", words, 64)
    write_words(reciprocal_folder / "meta.hex", [len(words)], 32)
    return vectors
