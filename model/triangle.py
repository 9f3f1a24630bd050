from dataclasses import dataclass

from .numbers import fp32_bits, fp32_from_bits, fp32_round


@dataclass(frozen=True)
class Triangle:
    v0: tuple
    v1: tuple
    v2: tuple
    prim: int
    opaque: bool

    def pack(self):
        word = 0
        for v, vertex in enumerate((self.v0, self.v1, self.v2)):
            for axis in range(3):
                word |= fp32_bits(vertex[axis]) << (96 * v + 32 * axis)
        word |= (self.prim & 0xFFFFFFFF) << 288
        word |= int(self.opaque) << 320
        return word

    @classmethod
    def unpack(cls, word):
        vertices = [tuple(fp32_from_bits(word >> (96 * v + 32 * axis)) for axis in range(3)) for v in range(3)]
        return cls(vertices[0], vertices[1], vertices[2], (word >> 288) & 0xFFFFFFFF, bool((word >> 320) & 1))


@dataclass(frozen=True)
class TriangleHit:
    t: float
    distance: float
    prim: int
    opaque: bool
    index: int


def intersect(triangle, origin, direction, tmin, tmax, flags, cull_modes=0):
    """Double-precision t of the hit, or None. The operation order is fixed and repeated by the bench."""
    ox, oy, oz = origin
    dx, dy, dz = direction
    ax, ay, az = triangle.v0
    e1x = triangle.v1[0] - ax
    e1y = triangle.v1[1] - ay
    e1z = triangle.v1[2] - az
    e2x = triangle.v2[0] - ax
    e2y = triangle.v2[1] - ay
    e2z = triangle.v2[2] - az

    px = dy * e2z - dz * e2y
    py = dz * e2x - dx * e2z
    pz = dx * e2y - dy * e2x
    det = (e1x * px + e1y * py) + e1z * pz
    if not (det < 0 or det > 0) or det - det != 0:
        return None
    if det < 0 and (flags & 2 or cull_modes & 1):
        return None
    if det > 0 and (flags & 4 or cull_modes & 2):
        return None

    inv = 1.0 / det
    sx = ox - ax
    sy = oy - ay
    sz = oz - az
    u = ((sx * px + sy * py) + sz * pz) * inv
    if not (u >= 0 and u <= 1):
        return None

    qx = sy * e1z - sz * e1y
    qy = sz * e1x - sx * e1z
    qz = sx * e1y - sy * e1x
    v = ((dx * qx + dy * qy) + dz * qz) * inv
    if not (v >= 0 and u + v <= 1):
        return None

    t = ((e2x * qx + e2y * qy) + e2z * qz) * inv
    if tmin <= t <= tmax:
        return t
    return None


def leaf_hit(triangles, first, count, origin, direction, tmin, tmax, flags, cull_modes=0):
    """Closest hit in a leaf, ties to the lower triangle index."""
    best = None
    for index in range(first, first + count):
        t = intersect(triangles[index], origin, direction, tmin, tmax, flags, cull_modes)
        if t is not None and (best is None or t < best.t):
            triangle = triangles[index]
            best = TriangleHit(t, fp32_round(t), triangle.prim, triangle.opaque, index)
    return best


def brute_force(triangles, origin, direction, tmin, tmax, flags, cull_modes=0):
    """All hits within the ray's range, as a list of TriangleHit."""
    hits = []
    for index, triangle in enumerate(triangles):
        t = intersect(triangle, origin, direction, tmin, tmax, flags, cull_modes)
        if t is not None:
            hits.append(TriangleHit(t, fp32_round(t), triangle.prim, triangle.opaque, index))
    return hits
