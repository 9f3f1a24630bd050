from dataclasses import dataclass

from .numbers import fp32_flushed

EMPTY = 0
INTERNAL = 1
LEAF = 2
EMPTY_ALT = 3


@dataclass(frozen=True)
class Child:
    kind: int
    index: int
    lower: tuple
    upper: tuple


@dataclass(frozen=True)
class NodeWord:
    base_bits: tuple
    exponents: tuple
    children: tuple

    def pack(self):
        word = 0
        for axis in range(3):
            word |= (self.base_bits[axis] & 0xFFFFFFFF) << (32 * axis)
            word |= (self.exponents[axis] & 0xFF) << (96 + 8 * axis)
        for c, child in enumerate(self.children):
            for axis in range(3):
                word |= (child.lower[axis] & 0xFF) << (128 + 48 * c + 8 * axis)
                word |= (child.upper[axis] & 0xFF) << (128 + 48 * c + 24 + 8 * axis)
            word |= (child.index & 0x3FFFFFFF) << (320 + 32 * c)
            word |= (child.kind & 3) << (350 + 32 * c)
        return word

    @classmethod
    def unpack(cls, word):
        base_bits = tuple((word >> (32 * axis)) & 0xFFFFFFFF for axis in range(3))
        exponents = tuple((word >> (96 + 8 * axis)) & 0xFF for axis in range(3))
        children = []
        for c in range(4):
            lower = tuple((word >> (128 + 48 * c + 8 * axis)) & 0xFF for axis in range(3))
            upper = tuple((word >> (128 + 48 * c + 24 + 8 * axis)) & 0xFF for axis in range(3))
            index = (word >> (320 + 32 * c)) & 0x3FFFFFFF
            kind = (word >> (350 + 32 * c)) & 3
            children.append(Child(kind, index, lower, upper))
        return cls(base_bits, exponents, tuple(children))

    def base(self):
        return tuple(fp32_flushed(bits) for bits in self.base_bits)


def tile_node_data(word):
    """The 440-bit node_data of the tile port: node word bits 119:0 and 447:128."""
    low = word & ((1 << 120) - 1)
    high = (word >> 128) & ((1 << 320) - 1)
    return low | (high << 120)


def leaf_address(first, count):
    if not 1 <= count <= 16:
        raise ValueError(f"leaf of {count} triangles")
    return (first << 4) | (count - 1)


def leaf_range(address):
    first = (address >> 4) & ((1 << 26) - 1)
    return first, (address & 15) + 1
