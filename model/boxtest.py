import math
from dataclasses import dataclass

from .nodeword import INTERNAL, LEAF
from .numbers import INF, exact_sum, round_down, round_up


@dataclass(frozen=True)
class RayView:
    """A ray as the tile holds it: flushed FP32 origin and the bf16 inverse direction."""
    origin: tuple
    inv_dn: tuple
    inv_up: tuple


@dataclass(frozen=True)
class BoxResult:
    hits: tuple
    dists: tuple
    order: tuple

    @property
    def hit_mask(self):
        return sum(1 << c for c in range(4) if self.hits[c])


def specified_planes(scaled_lower, scaled_upper, diff_lo, diff_hi, negative):
    """Plane positions relative to the origin, the lower plane from d_lo and the upper from d_hi."""
    return round_down(exact_sum(scaled_lower, diff_lo)), round_up(exact_sum(scaled_upper, diff_hi))


def slab(p_lo, p_hi, inv_dn, inv_up):
    negative = math.copysign(1.0, inv_dn) < 0
    p_entry, p_exit = (p_hi, p_lo) if negative else (p_lo, p_hi)

    # Both operands are on the grid, so the double products are exact.
    entry = p_entry * (inv_dn if p_entry >= 0 else inv_up)
    exit_ = p_exit * (inv_up if p_exit >= 0 else inv_dn)
    if math.isnan(entry) or math.isnan(exit_):
        return -INF, INF
    return round_down(entry), round_up(exit_)


def differences(node, ray):
    base = node.base()
    pairs = []
    for axis in range(3):
        diff = exact_sum(base[axis], -ray.origin[axis])
        pairs.append((round_down(diff), round_up(diff)))
    return pairs


def child_bounds(node, ray, planes=specified_planes):
    """Latest entry and earliest exit of each child over the three axes, before t-min and t-max."""
    diffs = differences(node, ray)
    scales = [math.ldexp(1.0, e - 127) for e in node.exponents]
    bounds = []
    for child in node.children:
        near = -INF
        far = INF
        for axis in range(3):
            diff_lo, diff_hi = diffs[axis]
            inv_dn = ray.inv_dn[axis]
            inv_up = ray.inv_up[axis]
            negative = math.copysign(1.0, inv_dn) < 0
            p_lo, p_hi = planes(child.lower[axis] * scales[axis], child.upper[axis] * scales[axis],
                                diff_lo, diff_hi, negative)
            entry, exit_ = slab(p_lo, p_hi, inv_dn, inv_up)
            near = max(near, entry)
            far = min(far, exit_)
        bounds.append((near, far))
    return bounds


def node_test(node, ray, tmin, tmax, planes=specified_planes):
    """Test the four children of a node; tmin and tmax are the flushed FP32 values in force."""
    hits = []
    dists = []
    for child, (entry, exit_) in zip(node.children, child_bounds(node, ray, planes)):
        near = max(tmin, entry)
        far = min(tmax, exit_)
        hit = child.kind in (INTERNAL, LEAF) and near <= far
        hits.append(hit)
        dists.append(round_down(near) if hit else 0.0)

    hit_order = sorted((c for c in range(4) if hits[c]), key=lambda c: (dists[c], c))
    order = hit_order + [c for c in range(4) if not hits[c]]
    return BoxResult(tuple(hits), tuple(dists), tuple(order))
