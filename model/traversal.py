from dataclasses import dataclass, field, replace

from .boxtest import RayView, node_test
from .nodeword import INTERNAL, LEAF, NodeWord, leaf_range
from .numbers import fp32_bits, fp32_flushed, fp32_from_bits, reciprocal
from .triangle import leaf_hit

SLOTS = 4
TILES = 12
STACK_DEPTH = 6
REGION = 512 // (TILES * SLOTS)

ANY_HIT = 1


@dataclass(frozen=True)
class Ray:
    origin: tuple  # FP32 bits
    direction: tuple  # FP32 bits
    tmin: int  # FP32 bits
    tmax: int  # FP32 bits
    root: int
    flags: int
    tag: int

    def pack(self):
        first = 0
        for axis in range(3):
            first |= self.origin[axis] << (8 + 32 * axis)
            first |= self.direction[axis] << (104 + 32 * axis)
        first |= self.tmin << 200
        first |= (self.root & 0xFFFFFF) << 232
        second = 1 | (self.flags & 0xFF) << 8 | self.tmax << 16 | (self.tag & 0xFFFFFFFF) << 48
        return first | (second << 256)

    @classmethod
    def unpack(cls, word):
        origin = tuple((word >> (8 + 32 * axis)) & 0xFFFFFFFF for axis in range(3))
        direction = tuple((word >> (104 + 32 * axis)) & 0xFFFFFFFF for axis in range(3))
        tmin = (word >> 200) & 0xFFFFFFFF
        root = (word >> 232) & 0xFFFFFF
        second = word >> 256
        return cls(origin, direction, tmin, (second >> 16) & 0xFFFFFFFF, root, (second >> 8) & 0xFF,
                   (second >> 48) & 0xFFFFFFFF)

    def view(self):
        inverses = [reciprocal(bits) for bits in self.direction]
        return RayView(tuple(fp32_flushed(bits) for bits in self.origin),
                       tuple(low for low, _ in inverses), tuple(high for _, high in inverses))


@dataclass
class Result:
    tag: int
    hit: bool
    distance_bits: int
    prim: int
    ended: bool
    continued: bool
    tests: int
    continuations: list = field(default_factory=list)


@dataclass
class Scene:
    nodes: dict  # node index -> 512-bit word
    triangles: list
    cull_modes: int = 0
    any_hit_policy: int = 0

    def __post_init__(self):
        self._decoded = {}

    def node(self, index):
        if index not in self._decoded:
            self._decoded[index] = NodeWord.unpack(self.nodes[index])
        return self._decoded[index]


def effective_any_hit(scene, flags):
    return scene.any_hit_policy == 1 or (scene.any_hit_policy in (0, 3) and bool(flags & ANY_HIT))


def trace(scene, ray, box_log=None, leaf_log=None, walk_log=None):
    """Walk one ray with the tile's stack rules, applying each leaf response right after its node's push.

    walk_log receives the index of every node that the ray tests, in the order of its node requests.
    """
    view = ray.view()
    tmin = fp32_flushed(ray.tmin)
    tmax = fp32_flushed(ray.tmax)
    tmax_bits = ray.tmax
    any_hit = effective_any_hit(scene, ray.flags)
    origin = tuple(fp32_from_bits(bits) for bits in ray.origin)
    direction = tuple(fp32_from_bits(bits) for bits in ray.direction)
    leaf_flags = (ray.flags & ~ANY_HIT) | int(any_hit)
    leaf_tmin = fp32_from_bits(ray.tmin)

    stack = []  # (node, dist), top at the end
    region = []
    continuations = []
    has_hit = False
    prim = 0
    ended = False
    tests = 0
    pending = ray.root

    while True:
        if pending is None:
            if not stack and region:
                node_index, dist = region.pop()
                if dist <= tmax:
                    stack.append((node_index, dist))
                continue
            if not stack:
                break
            pending, _ = stack.pop()

        node = scene.node(pending)
        result = node_test(node, view, tmin, tmax)
        tests += 1
        if box_log is not None:
            box_log.append((scene.nodes[pending], ray, tmax_bits))
        if walk_log is not None:
            walk_log.append(pending)
        pending = None

        # PUSH
        pushes = []
        leaves = []
        for c in result.order:
            child = node.children[c]
            if not result.hits[c] or result.dists[c] > tmax:
                continue
            if child.kind == INTERNAL:
                pushes.append((child.index & 0xFFFFFF, result.dists[c]))
            elif child.kind == LEAF:
                leaves.append(child.index)
        if leaf_log is not None:
            leaf_log.extend(leaves)
        stack.extend(reversed(pushes))
        while len(stack) > STACK_DEPTH:
            spill = stack.pop(0)
            if len(region) < REGION:
                region.append(spill)
            else:
                continuations.append((spill[0], tmax_bits))

        # LEAF RESPONSES
        leaf_tmax = fp32_from_bits(tmax_bits)
        for address in leaves:
            if ended:
                break
            first, count = leaf_range(address)
            found = leaf_hit(scene.triangles, first, count, origin, direction, leaf_tmin, leaf_tmax, leaf_flags,
                             scene.cull_modes)
            if found is None:
                continue
            if found.distance < tmax or (found.distance == tmax and not has_hit):
                has_hit = True
                prim = found.prim
                tmax = found.distance
                tmax_bits = fp32_bits(found.distance)
                stack = [entry for entry in stack if entry[1] <= tmax]
                if any_hit and found.opaque:
                    ended = True
                    stack = []
                    region = []

    return Result(ray.tag, has_hit, tmax_bits, prim, ended, bool(continuations), tests, continuations)


def trace_merged(scene, ray, box_log=None, leaf_log=None, walk_log=None):
    """The ray and its continuations, traced as new rays and merged to the closest hit."""
    result = trace(scene, ray, box_log, leaf_log, walk_log)
    merged = replace(result, continuations=list(result.continuations))
    queue = list(result.continuations)
    while queue:
        node_index, tmax_bits = queue.pop(0)
        extra = trace(scene, replace(ray, root=node_index, tmax=tmax_bits), box_log, leaf_log, walk_log)
        merged.tests += extra.tests
        queue += extra.continuations
        merged.continuations += extra.continuations
        if extra.hit and (not merged.hit or fp32_from_bits(extra.distance_bits) < fp32_from_bits(merged.distance_bits)):
            merged.hit = True
            merged.distance_bits = extra.distance_bits
            merged.prim = extra.prim
    return merged


def reachable_leaves(scene, ray):
    """Leaves that the box test admits under the ray's own t-min and t-max, with no refine.

    Refines only remove children, so every leaf that the ray or one of its continuations sends lies in this set.
    """
    view = ray.view()
    tmin = fp32_flushed(ray.tmin)
    tmax = fp32_flushed(ray.tmax)
    leaves = set()
    seen = set()
    waiting = [ray.root]
    while waiting:
        index = waiting.pop()
        if index in seen:
            continue
        seen.add(index)
        node = scene.node(index)
        result = node_test(node, view, tmin, tmax)
        for c, child in enumerate(node.children):
            if not result.hits[c] or result.dists[c] > tmax:
                continue
            if child.kind == INTERNAL:
                waiting.append(child.index & 0xFFFFFF)
            elif child.kind == LEAF:
                leaves.add(child.index)
    return sorted(leaves)
