Rajgir-RTU plan
===============

Rajgir-RTU is the box-test and occlusion-refinement partition of a GPU ray traversal unit. It takes rays from the
shader scheduler, walks each one through a four-wide bounding volume hierarchy (BVH), sends the leaves that the ray
hits to the neighbouring triangle unit, and returns the closest hit. It is an ASAP7 hard macro clocked at 1.0 GHz,
built as twelve copies of one hardened tile (``rtu_tile``) and a top (``rtu_top``) that holds the memories, the spine
that feeds the tiles and the three outside links. The ports, packets and ordering rules are given in the interface
document (Rajgir-RTU interface). This document gives the function, the arithmetic, the pipeline, and the floorplan and
clocking that implement them.

Normal operation
----------------

The scheduler sends a ray as two beats. The dispatch unit computes the inverse direction, picks a tile with a free
slot (round robin over the tiles, lowest free slot within the tile), writes the ray's full-precision record to ray
state at address {tile, slot} and installs the ray in the tile over its row's command bus.

Each tile walks its rays. A ray pops the nearest entry from its short stack and requests that node. The top arbitrates
the requests for the two node-buffer banks, reads the node and sends it down the spine to the tile. The box tester
checks two children per cycle, the hit children are sorted by entry distance, and the internal ones are pushed onto
the ray's stack with the nearest on top. Hit leaves leave the tile as messages. The top reads the ray's record from ray
state and sends it with the leaf to the triangle unit. The ray goes on walking while its leaves are tested.

A leaf response comes back to the tile as a command. An accepted hit writes the new t-max and hit record into the
register file and removes the ray's stack entries beyond it in the same cycle. An accepted opaque hit on an any-hit
ray ends the walk. A ray retires when its stack and spill region are empty, or its walk has ended, and it has no node
request, leaf request or refill outstanding. The tile then sends the result to the top, which returns it to the
scheduler.

Numbers
-------

The box tester works on a grid G made of zero, the normal bf16 numbers and the two infinities. RD(x) is the largest
member of G that is at most x, and RU(x) the smallest that is at least x. Subnormal inputs are taken as zeros of the
same sign. A result whose magnitude is below the smallest normal bf16 (2^-126) therefore rounds to zero or to the
smallest normal, in the direction of the rounding, and a result beyond the largest finite bf16 rounds to the largest
finite number or to infinity in the same way. Because each rounding moves the bound outwards, the tester can report a
false hit but never drops a true one.

Inverse direction
~~~~~~~~~~~~~~~~~

For each axis the dispatch unit computes ``inv_dn = RD(1/d)`` and ``inv_up = RU(1/d)`` from the FP32 direction
component d. A zero component gives an infinity of its sign in both, and an infinite one gives a zero of its sign. A
reciprocal that rounds to zero keeps the sign of d, and the tester takes the direction's sign from ``inv_dn``. The
reciprocal is computed by an iterative divider that produces ten quotient bits and a sticky bit, so both roundings are
exact.

Box test
~~~~~~~~

For child c and axis a, with base b, ray origin o, scale exponent e and offsets lo and hi:

#. The scaled offsets are ``s_lo = lo x 2^(e-127)`` and ``s_hi = hi x 2^(e-127)``. With e in 1 to 247 both are exact
   in bf16.
#. The difference ``b - o`` is computed once per node and axis, exactly, and rounded both ways: ``d_lo = RD(b - o)``
   and ``d_hi = RU(b - o)``.
#. The plane positions relative to the origin are ``p_lo = RD(s_lo + d_lo)`` and ``p_hi = RU(s_hi + d_hi)``. The lower
   plane always takes the lower difference and the upper plane the upper one, whatever the sign of the direction.
#. When the direction is positive (sign bit clear), the entry plane is ``p_lo`` and the exit plane ``p_hi``. When it is
   negative, the entry plane is ``p_hi`` and the exit plane ``p_lo``.
#. ``entry_a = RD(p_entry x (p_entry >= 0 ? inv_dn : inv_up))`` and
   ``exit_a = RU(p_exit x (p_exit >= 0 ? inv_up : inv_dn))``. Negative zero counts as ``>= 0``.
#. A product of a zero and an infinity is not a number. When either product of the axis is not a number, the whole
   axis is unbounded: ``entry_a = -inf`` and ``exit_a = +inf``.

The child is hit when its type is internal or leaf and ``max(t-min, entry_x, entry_y, entry_z) <= min(t-max, exit_x,
exit_y, exit_z)``, compared as real numbers. Its entry distance is ``dist = RD(max(t-min, entry_x, entry_y,
entry_z))``, a bf16 number, with every zero written as +0. The t-min and t-max used here are those read from the register file when the node enters
the tester.

The choice of inverse in step 5 bounds the product over the whole interval [inv_dn, inv_up]. The plane choice in step 3
matters for negative directions. There the entry plane is the upper one, and multiplying by a negative inverse turns
the upper bound of the plane position into the lower bound of the entry distance. A model test compares this
definition with exact rational arithmetic (see Verification).

Sort and push
~~~~~~~~~~~~~

Hit children are sorted by entry distance, ascending, with ties going to the lower child index. In that order each
internal child whose distance is at most the t-max in force at the push becomes a stack entry (node index and
distance), and each leaf child whose distance is at most that t-max becomes a leaf message. The entries are pushed so
that the nearest one ends on top. Children beyond the t-max are dropped.

Short stack and spill
~~~~~~~~~~~~~~~~~~~~~

Each slot has a short stack of six entries. When a push would leave more than six valid entries, the deepest ones
leave as spills, deepest first, each into the ray's spill region. The spill region of a ray holds ``REGION =
floor(512 / (12 x SLOTS))`` entries (10 at four slots) and is used as a stack: entry number n is written by the n-th
spill that it holds and read back by the refill of the same number. When the region is full, the spill becomes a
continuation instead, which is returned to the scheduler (see the interface document). No subtree is ever dropped, so
every BVH is walked completely at any ``SLOTS``. At four slots five bushy levels need no continuation. Four levels
whose four children are all hit and internal leave 3 x 4 = 12 entries behind, and the fifth pushes four more, which
fills the 6 + 10 = 16 entries of the short stack and the region.

A refine removes each stack entry whose distance is beyond the new t-max in the cycle of the refine. When the short
stack is empty and the region holds entries, the tile sends a refill request for the top entry of the region, waits for
the refill, and pushes it if its distance is at most the t-max in force when it arrives. One refill is outstanding per
ray at a time.

Outbound messages
~~~~~~~~~~~~~~~~~

Every hit child becomes at most one message, a leaf, a spill or a continuation. The tile's outbound queue holds
``4 x SLOTS`` entries. A node request is issued only when four free entries can be reserved for it, and those not used
by the push are released at the push. A result and a refill request each reserve one entry before they are made. The
queue is drained in order onto the message port, one message per cycle with a credit.

Retire and end of walk
~~~~~~~~~~~~~~~~~~~~~~

A ray whose walk is ended by an any-hit drops its short stack and its spill region, but keeps its slot until its node,
leaf and refill requests have returned. Responses to such a ray are taken and discarded. The result is then sent with
the ended flag. A result carries the continued flag when at least one continuation was sent for the ray.

Every response carries the ray id {tile, slot, generation}. The generation bit of a slot changes at each install, and a
response whose generation differs from the slot's is dropped.
