import math
import random

from .bvh import Inner, Leaf, Raw, build, layout
from .casefiles import Case
from .nodeword import EMPTY, EMPTY_ALT, LEAF
from .numbers import INF, fp32_bits, fp32_round
from .traversal import ANY_HIT, Ray, Scene
from .triangle import Triangle
from .vectors import walks_case

PRIM_BASE = 0x1000
CULL_BACK = 2
CULL_FRONT = 4


def point(x, y, z):
    return (fp32_round(x), fp32_round(y), fp32_round(z))


class Soup:
    def __init__(self):
        self.triangles = []

    def add(self, v0, v1, v2, opaque=True):
        triangle = Triangle(point(*v0), point(*v1), point(*v2), PRIM_BASE + len(self.triangles), opaque)
        self.triangles.append(triangle)
        return triangle

    def quad(self, corner, edge_u, edge_v, opaque=True):
        a = corner
        b = tuple(corner[i] + edge_u[i] for i in range(3))
        c = tuple(corner[i] + edge_u[i] + edge_v[i] for i in range(3))
        d = tuple(corner[i] + edge_v[i] for i in range(3))
        return [self.add(a, b, c, opaque), self.add(a, c, d, opaque)]


def make_ray(origin, direction, tmin=0.0, tmax=INF, flags=0, root=0):
    return Ray(tuple(fp32_bits(fp32_round(v)) for v in origin), tuple(fp32_bits(fp32_round(v)) for v in direction),
               fp32_bits(fp32_round(tmin)), fp32_bits(fp32_round(tmax)), root, flags, 0)


def finish(name, tree, rays, index_of=None):
    """Lay out the tree and number the rays; a ray's root may be given as a node of the tree."""
    placed = layout(tree, index_of)
    scene = Scene({index: word.pack() for index, word in placed.nodes.items()}, placed.triangles)
    rays = [Ray(r.origin, r.direction, r.tmin, r.tmax,
                placed.indices[id(r.root)] if isinstance(r.root, Inner) else r.root, r.flags, tag)
            for tag, r in enumerate(rays)]
    return Case(name, scene, rays, placed.depth)


def normalized(vector):
    length = math.sqrt(sum(v * v for v in vector))
    return tuple(v / length for v in vector)


# WORKLOAD

def pinhole(eye, target, width, rows, flags=0):
    forward = normalized(tuple(target[i] - eye[i] for i in range(3)))
    right = normalized((forward[1], -forward[0], 0.0))
    up = (right[1] * forward[2] - right[2] * forward[1], right[2] * forward[0] - right[0] * forward[2],
          right[0] * forward[1] - right[1] * forward[0])
    rays = []
    for row in range(rows):
        for column in range(width):
            u = ((column + 0.5) / width - 0.5) * 1.2
            v = (0.5 - (row + 0.5) / rows) * 0.8
            direction = tuple(forward[i] + u * right[i] + v * up[i] for i in range(3))
            rays.append(make_ray(eye, direction, flags=flags))
    return rays


def sphere(soup, center, radius, segments, rings):
    def vertex(ring, segment):
        polar = math.pi * ring / rings
        azimuth = 2 * math.pi * segment / segments
        return (center[0] + radius * math.sin(polar) * math.cos(azimuth),
                center[1] + radius * math.sin(polar) * math.sin(azimuth),
                center[2] + radius * math.cos(polar))

    for ring in range(rings):
        for segment in range(segments):
            a = vertex(ring, segment)
            b = vertex(ring + 1, segment)
            c = vertex(ring + 1, segment + 1)
            d = vertex(ring, segment + 1)
            if ring > 0:
                soup.add(a, b, d)
            if ring < rings - 1:
                soup.add(b, c, d)


def workload():
    generator = random.Random(1)
    soup = Soup()
    for i in range(-4, 4):
        for j in range(0, 8):
            soup.quad((4.0 * i, 4.0 * j, 0.0), (4.0, 0.0, 0.0), (0.0, 4.0, 0.0))
    for _ in range(38):
        center = (generator.uniform(-14, 14), generator.uniform(2, 30), generator.uniform(1, 9))
        sphere(soup, center, generator.uniform(0.6, 2.2), 8, 6)
    tree = build(soup.triangles, 3)

    eye = (0.0, -10.0, 6.0)
    rays = pinhole(eye, (0.0, 16.0, 4.0), 24, 16)
    return finish("workload", tree, rays)


# RANDOM TRAFFIC

def random_triangle(generator, soup, center_range, size, opaque):
    center = tuple(generator.uniform(-center_range, center_range) for _ in range(3))
    vertices = [tuple(center[i] + generator.uniform(-size, size) for i in range(3)) for _ in range(3)]
    soup.add(*vertices, opaque=opaque)


def random_direction(generator):
    direction = [generator.gauss(0, 1) for _ in range(3)]
    scale = 2.0 ** generator.randint(-4, 4)
    return tuple(scale * v for v in direction)


def random_case():
    generator = random.Random(2)
    soup = Soup()
    for _ in range(360):
        random_triangle(generator, soup, 10.0, generator.choice((1.0, 2.5, 4.0)), generator.random() < 0.8)
    tree = build(soup.triangles, 5)

    rays = []
    for _ in range(256):
        if generator.random() < 0.5:
            origin = tuple(generator.uniform(-9, 9) for _ in range(3))
            direction = random_direction(generator)
        else:
            origin = tuple(generator.choice((-1, 1)) * generator.uniform(14, 24) for _ in range(3))
            aim = tuple(generator.uniform(-8, 8) for _ in range(3))
            direction = tuple((aim[i] - origin[i]) * generator.uniform(0.05, 2.0) for i in range(3))
        tmin = generator.choice((0.0, 0.0, 0.0, 1e-3, generator.uniform(0, 2)))
        tmax = generator.choice((INF, INF, generator.uniform(1, 40), 1e30))
        flags = 0
        if generator.random() < 0.4:
            flags |= ANY_HIT
        if generator.random() < 0.1:
            flags |= CULL_BACK
        elif generator.random() < 0.1:
            flags |= CULL_FRONT
        if generator.random() < 0.1:
            flags |= generator.randrange(32) << 3
        rays.append(make_ray(origin, direction, tmin, tmax, flags))
    return finish("random", tree, rays)


# NUMERIC EDGES

def edges():
    soup = Soup()

    # axis-aligned plane at x = 10, so hit distances are exact
    plane = Inner([Leaf(soup.quad((10.0, 0.0, 0.0), (0.0, 4.0, 0.0), (0.0, 0.0, 4.0)))])

    # two triangles of one quad have the same box, and each is referenced twice
    first, second = soup.quad((20.0, 0.0, 5.0), (4.0, 0.0, 0.0), (0.0, 4.0, 0.0))
    leaf_a, leaf_b = Leaf([first]), Leaf([second])
    identical = Inner([leaf_a, leaf_b, leaf_a, leaf_b])

    # empty children with nonzero fields and a leaf child whose box has lower above upper
    target = Leaf(soup.quad((30.0, 0.0, 0.0), (4.0, 0.0, 0.0), (0.0, 4.0, 4.0)))
    empties = Inner([
        Raw(EMPTY_ALT, (0, 0, 0), (255, 255, 255), 0x3FFFFFFF),
        target,
        Raw(EMPTY, (0, 0, 0), (255, 255, 255), 0x123),
        Raw(LEAF, (200, 200, 200), (20, 20, 20), target=target),
    ])

    # sixteen triangles in one leaf
    strip = []
    for i in range(4):
        for j in range(2):
            strip += soup.quad((50.0 + i, 0.0 + j, 0.0), (1.0, 0.0, 0.0), (0.0, 1.0, 0.0))
    big_leaf = Inner([Leaf(strip)])

    # tilted triangle far from the origin, for occlusion rays that start next to it
    corner = (1000.25, 2000.5, 500.125)
    tilted_edges = ((3.0, 1.0, 0.5), (-0.5, 2.0, 2.5))
    tilted = soup.add(corner, tuple(corner[i] + tilted_edges[0][i] for i in range(3)),
                      tuple(corner[i] + tilted_edges[1][i] for i in range(3)))
    near_surface = Inner([Leaf([tilted])])

    # a node with base x = -2^20 and exponent 140, whose offset 128 puts a plane at x = 0
    far = Leaf(soup.quad((-2.0 ** 20, 40.0, 0.0), (0.0, 4.0, 0.0), (0.0, 0.0, 4.0)))
    at_zero = Leaf(soup.quad((0.0, 40.0, 0.0), (0.0, 4.0, 0.0), (0.0, 0.0, 4.0)))
    cancelling = Inner([far, at_zero])

    # base 0 and scale 1 with a flat child at x = 100
    flat = Leaf(soup.quad((100.0, 60.0, 0.0), (0.0, 4.0, 0.0), (0.0, 0.0, 4.0)))
    negative = Inner([flat], base=(0.0, 0.0, 0.0), exponents=(127, 127, 127))

    tree = Inner([Inner([plane, identical, empties]), Inner([big_leaf, near_surface]),
                  Inner([cancelling, negative])])

    rays = []

    def add(origin, direction, tmin=0.0, tmax=INF, flags=0, root=0):
        rays.append(make_ray(origin, direction, tmin, tmax, flags, root=root))

    # signed zero directions, t-max at the hit, empty ranges
    add((0.0, 1.0, 1.0), (1.0, 0.0, 0.0), tmax=10.0)
    add((0.0, 1.0, 1.0), (1.0, -0.0, -0.0))
    add((0.0, 1.5, 2.5), (2.0, 0.0, -0.0), tmax=5.0)
    add((0.0, 1.0, 1.0), (1.0, 0.0, 0.0), tmax=9.999999)
    add((0.0, 1.0, 1.0), (1.0, 0.0, 0.0), tmin=12.0, tmax=3.0)
    add((0.0, 1.0, 1.0), (1.0, 0.0, 0.0), tmin=10.0, tmax=10.0)
    add((0.0, 1.0, 1.0), (1.0, 0.0, 0.0), tmin=10.5)
    add((20.0, 1.0, 1.0), (-1.0, 0.0, 0.0))
    add((20.0, 1.0, 1.0), (-1.0, -0.0, 0.0), tmax=10.0)
    add((20.0, 3.0, 3.0), (-0.5, -0.0, -0.0), tmax=20.0, flags=ANY_HIT)
    add((0.0, 1.0, 1.0), (0.0, 0.0, 0.0))
    add((0.0, 1.0, 1.0), (-0.0, -0.0, -0.0), tmin=-INF)
    add((12.0, 1.0, 1.0), (1.0, 0.0, 0.0), tmin=-5.0)
    add((12.0, 1.0, 1.0), (1.0, 0.0, 0.0), tmin=-INF)
    add((12.0, 1.0, 1.0), (-1.0, 0.0, 0.0), tmin=-0.0, tmax=1e30)
    add((0.0, 1.0, 1.0), (1.0, 0.0, 0.0), tmax=float.fromhex("0x1.fffffep127"))
    add((0.0, 2.0, 2.0), (4.0, 0.0, 0.0), tmax=2.5)
    add((0.0, 2.0, 2.0), (4.0, 0.0, 0.0), tmax=2.4999998)

    # infinite components, with a positive t-min to keep out the reference's t = 0
    add((0.0, 1.0, 1.0), (INF, 0.0, 0.0), tmin=1e-6)
    add((0.0, 1.0, 1.0), (-INF, 0.0, -0.0), tmin=1e-6)
    add((0.0, 1.0, 1.0), (INF, 1.0, -INF), tmin=1e-6)
    add((5.0, 2.0, 2.0), (1.0, INF, 0.0), tmin=1e-6)

    # very small and very large components reach the ends of the inverse range
    add((0.0, 1.5, 1.0), (1.0, 3e-38, -3e-38))
    add((0.0, 1.5, 1.0), (1e38, 1e-30, 0.0))
    add((0.0, 1.5, 1.0), (-1e38, 0.0, 0.0), tmin=-INF)
    add((0.0, 1.5, 1.0), (2.0 ** 127, 2.0 ** -120, -(2.0 ** -125)))

    # identical boxes tie on entry distance
    add((21.0, 1.0, 10.0), (0.0, 0.0, -1.0))
    add((22.5, 2.0, 10.0), (0.0, 0.0, -1.0), flags=ANY_HIT)
    add((23.0, 3.5, 0.0), (-0.1, -0.2, 1.0))
    add((25.0, 5.0, 9.0), (-1.0, -1.0, -1.0))

    # the empty children and the inverted box are never taken
    add((31.0, -5.0, 2.0), (0.0, 1.0, 0.0))
    add((33.0, 10.0, 1.0), (0.0, -1.0, 0.1))
    add((32.0, 2.0, 20.0), (0.0, -0.05, -1.0))
    add((31.0, -5.0, 2.0), (0.0, 1.0, 0.0), tmax=4.0)

    # the sixteen-triangle leaf
    for k in range(6):
        add((50.3 + 0.6 * k, 0.2 + 0.3 * k, 3.0), (0.01 * k, -0.02 * k, -1.0), flags=ANY_HIT if k % 2 else 0)

    # occlusion rays 1e-3 from the tilted triangle, towards it and away from it
    normal = (tilted_edges[0][1] * tilted_edges[1][2] - tilted_edges[0][2] * tilted_edges[1][1],
              tilted_edges[0][2] * tilted_edges[1][0] - tilted_edges[0][0] * tilted_edges[1][2],
              tilted_edges[0][0] * tilted_edges[1][1] - tilted_edges[0][1] * tilted_edges[1][0])
    normal = normalized(normal)
    for k, (a, b) in enumerate(((0.2, 0.3), (0.5, 0.25), (0.1, 0.1), (0.3, 0.6))):
        on_surface = tuple(corner[i] + a * tilted_edges[0][i] + b * tilted_edges[1][i] for i in range(3))
        for side in (1.0, -1.0):
            origin = tuple(on_surface[i] + side * 1e-3 * normal[i] for i in range(3))
            towards = tuple(-side * normal[i] for i in range(3))
            add(origin, towards, tmax=0.01, flags=ANY_HIT)
            add(origin, tuple(-v for v in towards), tmax=0.01, flags=ANY_HIT)
        add(tuple(on_surface[i] + 1e-3 * normal[i] for i in range(3)), tuple(-normal[i] for i in range(3)),
            tmin=1e-4, tmax=0.01)

    # cancellation against a base of -2^20
    add((-0.001, 41.0, 1.0), (1.0, 0.0, 0.0), tmax=0.01)
    add((-0.001, 41.0, 1.0), (1.0, 0.0, 0.0), tmax=0.01, flags=ANY_HIT, root=cancelling)
    add((0.001, 42.0, 3.0), (-1.0, 0.0, 0.0), tmax=0.01)
    add((-0.001, 41.0, 1.0), (-1.0, 0.0, 0.0), tmax=0.01)
    add((-0.001, 41.0, 1.0), (1.0, 0.125, 0.0), tmax=0.01, root=cancelling)
    add((-2.0 ** 20 - 0.5, 42.0, 2.0), (1.0, 0.0, 0.0), tmax=1.0)
    add((-2.0 ** 20 + 0.5, 42.0, 2.0), (-2.0, 0.0, 0.0))

    # negative direction against a flat child at offset 100
    add((100.25, 61.0, 1.0), (-1.0, 0.0, 0.0))
    add((100.25, 61.0, 1.0), (-1.0, 0.0, 0.0), tmax=0.25, root=negative)
    add((100.25, 61.0, 1.0), (-1.0, 0.0, 0.0), tmax=0.2499)
    add((99.75, 62.0, 2.0), (1.0, 0.0, 0.0), tmax=0.25)
    add((100.25, 63.0, 3.0), (-1.0, -0.5, -0.5), flags=ANY_HIT)
    return finish("edges", tree, rays)


# DEEP TREE

def frame(soup, z, generator):
    """Four triangles of random depth along the border of an 8 x 8 square at height z, each in its own leaf."""
    leaves = []
    for k in range(4):
        depth = generator.uniform(0.3, 3.0)
        triangle = (((0.0, 0.0), (8.0, 0.0), (4.0, depth)), ((0.0, 8.0), (8.0, 8.0), (4.0, 8.0 - depth)),
                    ((0.0, 0.0), (0.0, 8.0), (depth, 4.0)), ((8.0, 0.0), (8.0, 8.0), (8.0 - depth, 4.0)))[k]
        leaves.append(Leaf([soup.add(*[(x, y, z) for x, y in triangle], opaque=generator.random() < 0.7)]))
    return Inner(leaves)


def deep():
    """A chain of bushy levels: the nearest child continues the chain, three farther frames stay behind."""
    generator = random.Random(4)
    soup = Soup()
    levels = 8
    node = frame(soup, 0.0, generator)
    height_next = 1.0
    for level in range(levels - 1):
        siblings = [frame(soup, height_next + k, generator) for k in range(3)]
        height_next += 3.0
        position = level % 4
        node = Inner(siblings[:position] + [node] + siblings[position:])

    rays = []
    for _ in range(40):
        center = generator.random() < 0.6
        x, y = ((generator.uniform(2.2, 5.8), generator.uniform(2.2, 5.8)) if center
                else (generator.uniform(0.2, 7.8), generator.choice((generator.uniform(0.1, 1.0),
                                                                     generator.uniform(7.0, 7.9)))))
        tilt = (generator.uniform(-0.01, 0.01), generator.uniform(-0.01, 0.01))
        tmax = generator.choice((INF, INF, INF, generator.uniform(10.0, 30.0)))
        if generator.random() < 0.8:
            rays.append(make_ray((x, y, -5.0), (tilt[0], tilt[1], 1.0), tmax=tmax))
        else:
            rays.append(make_ray((x, y, height_next + 5.0), (tilt[0], tilt[1], -1.0), tmax=tmax))
    for k in range(4):
        rays.append(make_ray((0.8 + k, 0.5, -5.0), (0.0, 0.0, 1.0), flags=ANY_HIT))
    return finish("deep", node, rays)


# NODE-BUFFER CONFLICTS

def conflict_index(number):
    """Groups of four nodes share node-buffer entries 0 to 3 and differ in the bits above bit 8."""
    return (number % 4) + 512 * ((number // 4) * 11 % 127)


def conflict():
    generator = random.Random(5)
    soup = Soup()
    for _ in range(160):
        random_triangle(generator, soup, 8.0, 2.0, True)
    tree = build(soup.triangles, 2)
    rays = []
    for _ in range(48):
        origin = tuple(generator.choice((-1, 1)) * generator.uniform(12, 16) for _ in range(3))
        aim = tuple(generator.uniform(-5, 5) for _ in range(3))
        rays.append(make_ray(origin, tuple(aim[i] - origin[i] for i in range(3))))
    return finish("conflict", tree, rays, conflict_index)


# ANY-HIT RAYS

def anyhit():
    generator = random.Random(6)
    soup = Soup()
    for layer in range(6):
        y = 4.0 + 3.0 * layer
        for _ in range(40):
            center = (generator.uniform(-8, 8), y + generator.uniform(-0.5, 0.5), generator.uniform(-5, 5))
            vertices = [tuple(center[i] + generator.uniform(-2.0, 2.0) for i in range(3)) for _ in range(3)]
            soup.add(*vertices, opaque=generator.random() < 0.7)
    tree = build(soup.triangles, 8)
    rays = pinhole((0.0, -6.0, 0.0), (0.0, 10.0, 0.0), 16, 8, flags=ANY_HIT)
    flags = [ANY_HIT, ANY_HIT, ANY_HIT | CULL_BACK, ANY_HIT | CULL_FRONT, 0]
    rays = [Ray(r.origin, r.direction, r.tmin, r.tmax, r.root, flags[n % 5] if n % 3 == 0 else r.flags, 0)
            for n, r in enumerate(rays)]
    return finish("anyhit", tree, rays)


CASES = (workload, random_case, edges, deep, conflict, anyhit)


# DIRECTED ROUNDING, T-MAX AND REFINE LIMITS

def sliver(soup, x, y, z):
    """A triangle whose box holds the vertical line through (x, y) while the triangle misses it."""
    return soup.add((x - 1.0, y - 1.0, z), (x + 1.0, y - 1.0, z), (x + 1.0, y + 0.5, z + 0.25))


def limits():
    soup = Soup()
    subtrees = []
    rays = []

    # A triangle on a face of a flat leaf box, met at t = 1 = t-min. The box is only taken when the inverse is
    # rounded outwards in both directions, since p x RD(1/d) lies below 1 for these divisors.
    for axis in range(3):
        for sign in (1.0, -1.0):
            for divisor in (3.0, 5.0, 0.75):
                plane = 8.0 * (len(subtrees) + 1)
                corner = [0.0, 0.0, 0.0]
                corner[axis] = plane
                edge_u = [0.0, 0.0, 0.0]
                edge_v = [0.0, 0.0, 0.0]
                edge_u[(axis + 1) % 3] = 4.0
                edge_v[(axis + 2) % 3] = 4.0
                triangle = soup.add(tuple(corner), tuple(corner[i] + edge_u[i] for i in range(3)),
                                    tuple(corner[i] + edge_v[i] for i in range(3)))
                node = Inner([Leaf([triangle])])
                subtrees.append(node)
                origin = [1.25, 1.25, 1.25]
                origin[axis] = plane - sign * divisor
                direction = [0.0, 0.0, 0.0]
                direction[axis] = sign * divisor
                rays.append(make_ray(origin, direction, tmin=1.0, root=node))
                rays.append(make_ray(origin, direction, tmin=1.0, tmax=1.0, root=node))

    # t-max between 2^96 and 2^97, and a ray that needs a t-max above 2^100 to reach its plane
    wall = Inner([Leaf(soup.quad((10.0, 1000.0, 1000.0), (0.0, 4.0, 0.0), (0.0, 0.0, 4.0)))])
    subtrees.append(wall)
    for tmax in (1.2e29, 2.0 ** 96, 2.0 ** 97 - 2.0 ** 73, 2.0 ** 104, 1.5 * 2.0 ** 103):
        rays.append(make_ray((0.0, 1001.0, 1001.0), (2.0 ** -100, 0.0, 0.0), tmax=tmax, root=wall))
        rays.append(make_ray((20.0, 1001.0, 1001.0), (-(2.0 ** -100), 0.0, 0.0), tmax=tmax, root=wall))

    # Refines against every stack position below the top. Popping A, then A', leaves R3, R2, R1, S2 and S1 on
    # the stack (entries 1.1 down to 0.6), deepest first. The leaf under A' hits at 1.5 while the chain under
    # A' is walked, and the one entry that holds the hit at 1.3 must stay on the stack through that refine.
    def flat(x, y, z):
        return soup.add((x - 1.0, y - 1.0, z), (x + 2.0, y - 1.0, z), (x - 1.0, y + 2.0, z))

    for position in range(5):
        x = 100.0 + 4.0 * position
        y = 2.0
        chain = Inner([Leaf([sliver(soup, x, y, 0.45)])])
        for z in (0.4, 0.35):
            chain = Inner([Leaf([sliver(soup, x, y, z)]), chain])
        entries = []
        for k, z in enumerate((1.1, 1.05, 1.0, 0.65, 0.6)):
            triangles = [sliver(soup, x, y, z)]
            if k == position:
                triangles.append(flat(x, y, 1.3))
            entries.append(Inner([Leaf(triangles)]))
        upper = Inner([Leaf([sliver(soup, x, y, 0.3)]), chain, Leaf([flat(x, y, 1.5)])])
        first = Inner([upper, entries[4], entries[3], Leaf([sliver(soup, x, y, 0.2)])])
        node = Inner([first, entries[2], entries[1], entries[0]])
        subtrees.append(node)
        rays.append(make_ray((x, y, 0.0), (0.0, 0.0, 1.0), tmax=(50.0, INF)[position % 2], root=node))

    # Flat children 1.5 to 3 past a node base that lies 1000 from the origin, so that the plane sums add a
    # difference and an offset whose exponents are 9 to 10 apart. Each ray meets its own child.
    for axis in range(3):
        for sign in (1.0, -1.0):
            lateral = 3000.0 + 100.0 * len(subtrees)
            base = [lateral, lateral, lateral]
            base[axis] = 0.0
            children = []
            for c in range(4):
                corner = list(base)
                corner[axis] = 1.5 + 0.5 * c
                corner[(axis + 1) % 3] += 10.0 * c
                edge_u = [0.0, 0.0, 0.0]
                edge_v = [0.0, 0.0, 0.0]
                edge_u[(axis + 1) % 3] = 4.0
                edge_v[(axis + 2) % 3] = 4.0
                children.append(Leaf([soup.add(tuple(corner), tuple(corner[i] + edge_u[i] for i in range(3)),
                                               tuple(corner[i] + edge_v[i] for i in range(3)))]))
            node = Inner(children, base=tuple(base))
            subtrees.append(node)
            for c in range(4):
                origin = list(base)
                origin[axis] = -sign * 1000.0
                origin[(axis + 1) % 3] += 10.0 * c + 1.0
                origin[(axis + 2) % 3] += 1.0
                direction = [0.0, 0.0, 0.0]
                direction[axis] = sign
                rays.append(make_ray(origin, direction, root=node))

    # Both halves of a quad, each referenced twice, met on their shared edge: the responses of one node arrive
    # back to back with equal distances, negative, signed zero or positive, and only the first may be taken.
    first, second = soup.quad((300.0, 0.0, 5.0), (4.0, 0.0, 0.0), (0.0, 4.0, 0.0))
    halves = Inner([Leaf([first]), Leaf([second])])
    halves.children += halves.children[:]
    subtrees.append(halves)
    for z, dz, tmin in ((10.0, 1.0, -INF), (0.0, -1.0, -INF), (5.0, 1.0, 0.0), (5.0, -1.0, 0.0), (0.0, 1.0, 0.0),
                        (5.0, 1.0, -0.0)):
        rays.append(make_ray((301.0, 1.0, z), (0.0, 0.0, dz), tmin=tmin, root=halves))
        rays.append(make_ray((302.5, 2.5, z), (0.0, 0.0, dz), tmin=tmin, tmax=5.0, root=halves))

    # Ranges wholly behind the origin, with t-min in eight binades and off the bf16 grid. The wall lies at
    # t = -d, so the leaf's entry distance of about -d lies above RD(t-min), about -2.1 d, and below the t-max
    # of -0.75 d, and the leaf must be taken. A t-min that lost a factor of three or more towards zero would
    # become the entry distance and lie beyond the t-max.
    for k in range(8):
        d = 0.375 * 2.0 ** k
        sign = (1.0, -1.0)[k % 2]
        rays.append(make_ray((10.0 + sign * d, 1001.0, 1002.5), (sign, 0.0, 0.0), tmin=-2.1 * d, tmax=-0.75 * d,
                             root=wall))

    # Refines of a full stack. The first child sends a leaf whose hit at 4.03 refines the ray, and pushes a chain
    # and up to two siblings above the root's other children. The last of those holds the closest hit (4.01) at
    # entry 4.0, on the 1/32 grid of the forced bases. The chain keeps the stack as it is while the refine is
    # applied, so that child sits at stack entry 2 to 5 through the refine and must survive it.
    for position in range(2, 6):
        x = 500.0 + 4.0 * position
        y = 2.0
        grid = {"base": (x - 2.0, y - 2.0, 0.0), "exponents": (122, 122, 122)}
        chain = Inner([Leaf([sliver(soup, x, y, 0.72)])], **grid)
        for z in (0.7, 0.68, 0.66, 0.64, 0.62):
            chain = Inner([Leaf([sliver(soup, x, y, z)]), chain], **grid)
        above = [chain] + [Inner([Leaf([sliver(soup, x, y, z)])], **grid) for z in (0.8, 0.9)]
        below = [Inner([Leaf([sliver(soup, x, y, z)])], **grid) for z in (1.0, 2.0)]
        if position == 2:
            above, below = above[:1], below[:1]
        elif position < 5:
            above = above[:position - 2]
        closest = Inner([Leaf([sliver(soup, x, y, 4.0), flat(x, y, 4.01)])], **grid)
        first = Inner([Leaf([sliver(soup, x, y, 0.5), flat(x, y, 4.03)])] + above, **grid)
        node = Inner([first] + below + [closest], **grid)
        subtrees.append(node)
        rays.append(make_ray((x, y, 0.0), (0.0, 0.0, 1.0), tmax=(INF, 50.0)[position % 2], root=node))

    while len(subtrees) > 1:
        subtrees = [Inner(subtrees[i:i + 4]) for i in range(0, len(subtrees), 4)]
    return finish("limits", subtrees[0], rays)


# SPILL REGION

def sliver_frame(soup, z, generator):
    """A frame whose first leaf also holds a sliver, so that the leaf box spans the column the rays take."""
    node = frame(soup, z, generator)
    first = node.children[0]
    return Inner([Leaf(first.triangles + [sliver(soup, 4.0, 4.0, z)])] + node.children[1:])


def spill():
    """A chain of bushy levels 0.24 apart, so that every entry distance stays below 2. Only the farthest frame,
    whose entry is the first to be spilled, holds a triangle in the rays' column."""
    generator = random.Random(9)
    soup = Soup()
    levels = 8
    node = sliver_frame(soup, 0.0, generator)
    height_next = 0.24
    for level in range(levels - 1):
        siblings = [sliver_frame(soup, height_next + 0.08 * k, generator) for k in range(3)]
        if level == levels - 2:
            cap = height_next + 0.16
            siblings[2] = Inner(siblings[2].children[:3] + [Leaf([soup.add((3.5, 3.5, cap), (4.5, 3.5, cap),
                                                                               (3.5, 4.5, cap))])])
        height_next += 0.24
        position = level % 4
        node = Inner(siblings[:position] + [node] + siblings[position:])

    rays = []
    for n in range(96):
        if n % 3 == 0:
            x, y = generator.uniform(3.55, 3.95), generator.uniform(3.8, 3.95)
        else:
            x, y = generator.uniform(3.1, 3.4), generator.uniform(4.0, 4.4)
        tilt = (generator.uniform(-0.01, 0.01), generator.uniform(-0.01, 0.01))
        rays.append(make_ray((x, y, -0.25), (tilt[0], tilt[1], 1.0), tmax=(INF, 50.0)[n % 2]))
    return finish("spill", node, rays)


DIRECTED = (limits, spill, walks_case)
