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
state at address {tile, slot} and installs the ray in the tile over its row's command bus. After reset the round robin
starts at tile 0, and each ray goes to the first tile with a free slot after the tile that took the previous ray,
wrapping round. Every ray requests its root node, whatever its interval, so a ray with an empty one (t-min above t-max,
or t-max -inf) does too.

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
the refill, and pushes it if its distance is at most the t-max in force when it arrives. A ray has at most one node
request or refill outstanding, and makes the next only after the push of its node or the arrival of its refill.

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

Pipeline and latency
--------------------

From the node-buffer read to the sorted children on the stack takes fourteen cycles, which is the architecture's bound.
The first plan had twelve with two in hand. The box tester needed both spare cycles once its adds and multiplies were
split into two stages each (see the run records), so the budget is now used in full.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - bank address register, SRAM read
   * - 1
     - crossbar select and tag compare on the SRAM output, row-bus head register
   * - 2
     - mid-row spine register
   * - 3
     - tile node input register, tester read of the register file
   * - 4, 5
     - base minus origin in FP32, alignment then both directed roundings, plane offsets scaled in parallel
   * - 6, 7
     - bf16 add of scaled offset and difference, children 0 and 1 then children 2 and 3, two stages each
   * - 8, 9
     - bf16 multiply by the inverse direction, in the same order, two stages each
   * - 10, 11
     - slab minimum and maximum and the hit mask, children 0 and 1 then children 2 and 3
   * - 12
     - four-way sort
   * - 13
     - t-max cull and push, on the stack at the edge that ends the cycle

A leaf response that reaches the tile in cycle N is compared in N+1 and written in N+2, together with the stack cull.
The written t-max is seen by every read in the next cycle and is forwarded to a push or refill cull in its own cycle.
The bench measures the latency at the ports (``fill_to_request_cycles``), from the edge that takes the fill of a root
node on a cold node buffer to the first cycle in which the request for one of its children is valid on
``l1_req_valid``. It is 22 or 23 cycles on an idle block, because it adds the fill port register, the fill scheduling,
the pop and the request path to the fourteen cycles.

Port registers of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Each output of the top leaves a register. Each functional input reaches only registers of its own port, through at
most the few gates of their enables and valid bits. The scan ports are timed in ``shift`` mode and are not listed.

.. list-table::
   :header-rows: 1

   * - Port
     - Register
     - Logic between port and register
   * - ``rst_n``
     - first stage of the west, spine and east reset pipelines
     - none
   * - ``sched_in_valid``
     - dispatch beat valid bit and ready register, beat register enable
     - the beat register's enable, and up to three gate levels into the valid bit and the ready register
   * - ``sched_in_data``
     - dispatch beat register
     - none
   * - ``sched_in_ready``
     - dispatch ready register
     - none
   * - ``sched_out_valid``, ``sched_out_data``
     - result port register
     - none
   * - ``sched_out_ready``
     - result port register and skid valid bit
     - up to two gate levels into the port register's enables and the skid valid bit
   * - ``l1_req_valid``, ``l1_req_addr``, ``l1_req_tag``
     - request port register
     - none
   * - ``l1_req_ready``
     - request port register and skid valid bit
     - up to two gate levels into the port register's load multiplexers and the skid valid bit, with no clock gate
       (synthesis keeps these registers out of clock gating)
   * - ``l1_fill_valid``, ``l1_fill_tag``, ``l1_fill_data``
     - fill port register, ahead of the fill queue
     - none, since the tag and data load in every cycle and are read only with the valid bit
   * - ``tri_req_valid``, ``tri_req_data``
     - triangle request register
     - none
   * - ``tri_req_credit``
     - credit register
     - none
   * - ``tri_hit_valid``, ``tri_hit_data``
     - response port register, ahead of the hit queue
     - the enable of the data

The request and result ports each end in an output stage of two entries, the port register and a skid entry. The
ready input reaches only that stage. The queue behind it reads the skid entry's valid bit, a register, and gives the
stage nothing while the skid entry is full. An entry that the queue gives while the port is held waits in the skid
entry and goes to the port register before anything newer. While ready stays high the stage adds no cycle. A node
request takes its fill-queue reservation as it enters the stage.

A fill is written to the fill queue one cycle after it arrives, from the port register. The queue has no space check.
A fill always finds an entry, because each request holds a reservation from the stage until its fill leaves the queue,
and there are ``FILL_DEPTH`` reservations for ``FILL_DEPTH`` entries.

Sizes
-----

``SLOTS`` is four. The first synthesis of the tile at four slots gave about 58,000 cells against the 26,000 that were
expected, because the box tester alone (twelve bf16 adders and twelve bf16 multipliers for two children per cycle, and
three FP32 differences with two roundings) takes about 28,000. Four is the least number of slots that the throughput
target allows, so no setting of ``SLOTS`` brings the tile nearer 26,000, and the planned sizes are corrected instead:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized at four slots
   * - ``rtu_tile``
     - about 58,000 cells, 8,300 um2 with scan flops
     - 58,790 cells (the run records give each run's figure)
   * - ``rtu_top``, own logic
     - about 64,000 cells
     - 64,415 cells with about 15,800 flip-flops, mostly the per-tile message buffers, the fill queue and the spine
       registers, mapped for delay
   * - whole block
     - about 770,000 placed cells
     - twelve tiles and the top

Nothing was removed to approach the old estimate. The die grows to about 970 by 335 um (see Floorplan).

Verification
------------

The reference model in ``model/`` implements the box test bit for bit, the reciprocal bounds, the BVH builder, the
traversal with stack, spill and continuation rules, and the triangle reference. ``python3 -m model generate`` writes the
test cases in ``tests/cases``, and ``python3 -m model selftest`` checks the box test against exact rational arithmetic
on random and cancelling cases, the reciprocal bounds, the box quantization and the traversal against brute force. Two
wrong rounding rules are kept as negative tests that the box-test check must catch.

The box tester and the reciprocal have unit benches in ``tests/units`` that compare them with the model's vectors and
with an exact-arithmetic generator of their own. The tile and the top have smoke tests there as well.

The top-level bench in ``tb/`` was written from this specification and the interface document. It drives the scheduler,
L1 and triangle links with models of its own, checks every result against brute force (merged over continuations), and
has the runs below. The sign-off configurations of both levels run all of them. Where the block passes a subnormal
input on, as the t-min or t-max of a leaf request or the t-max of a result without a hit, the bench takes either the
value as dispatched or the zero of its sign, and its triangle model and brute force take subnormal bounds as zeros.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - throughput on the procedural scene, the cold-buffer latency, and the full-load and idle windows for power
   * - ``random`` (two seeds)
     - random traffic with backpressure on every link
   * - ``config``
     - configuration beats behind a ray at every dispatch delay (R6)
   * - ``reset``
     - four resets in mid-traffic and a beat offered in the first cycle after each
   * - ``refine``
     - a leaf response swept across the push cycle on a cold buffer (R5, R9), and two refines of a ray whose top
       stack entry is held unpopped, on slot 0 of every tile
   * - ``deep``
     - spills, refills and continuations under result and credit backpressure (R2, R4, R7, R10, S2, S3)
   * - ``anyhit``
     - any-hit termination with node, leaf and refill requests outstanding (R7), and no leaf sent with the t-max of
       the hit that ended its ray
   * - ``edges``
     - a dispatched subnormal t-max acting as the zero of its sign in the push cull, the accept compare and the
       refill keep compare, with -0 and positive subnormal controls, each ray alone after a reset; numeric edge
       cases (R3, S1), a refine to just beyond a closest hit held deep in a full stack, and 3,506 box
       cases walked one ray each on private nodes (``tests/cases/boxes``), whose node requests at the L1 port must
       follow the model's walk order, so that a false hit, a lost hit or a changed child order fails
   * - ``conflict``
     - two rays on one node-buffer entry, fills back to back and out of order (R1)
   * - ``results_backpressure``
     - results held until the tiles' queues fill (R8)
   * - ``stress``
     - the workload tree with backpressure everywhere and the buffer emptied every 96 rays

Floorplan
---------

Both levels are laid out by the scripts in ``flow/``, which find the tiles, SRAMs and clock gates by their cells and
names. The figures below come from the current synthesis of each level and are derived again whenever it changes.

Tile
~~~~

The synthesis of ``rtu_tile`` at four slots (the RTL as of this floorplan, with the control modules merged) gave 58,790
cells with 8,772 flip-flops, or 8,259 um2 once every flip-flop is a scan flop. At 58% starting utilization the core is
120.96 um square (snapped to eight rows, 2.16 um, so that mirrored copies stay on the top's rows and straps), and the
die is 123.12 um square with a 1.08 um margin. That is about 2.4 times the cell area that the architecture expected, and
the top grows with it.

Every pin sits on the north edge as drawn, which faces the spine, on M3 and M5. The groups follow the spine's buses:

.. list-table::
   :header-rows: 1

   * - Pins
     - Span of the north edge (fraction of the width, from the west)
   * - ``cmd_*``
     - 0.02 to 0.22
   * - ``node_*``
     - 0.24 to 0.70
   * - ``clk``, ``rst_n``, ``busy``, ``req_credit``, ``msg_credit``, ``scan_*``
     - 0.71 to 0.79
   * - ``req_*`` and ``msg_*`` outputs
     - 0.80 to 0.98

The grid has M1 and M2 rails and M5 and M6 straps on a 5.4 um pitch. The M6 straps are the tile's supply pins. Signals
route on M2 to M6 and the clock on M4 to M6. Taps stand every 25 um. The flip-flops form four scan chains, one for
each quarter of the tile by x, each leaving the north edge, running south on the quarter's west half and back on its
east half.

Top
~~~

The top is sized from the tile's abstract:

.. list-table::
   :header-rows: 1

   * - Part, west to east
     - Width (um)
     - Derivation
   * - West end
     - 127.36
     - 10.8 clearance for the L1 pins, four SRAM columns of 16.72, two register channels of 19.44, a bank gap of
       6.48 and 4.32 before the first tile
   * - Tile columns
     - 760.32
     - six tiles of 123.12 and five plain channels of 4.32
   * - East end
     - 79.92
     - ray-state and spill column (16.72), 10.8 clearance for the triangle pins, dispatch, leaf, hit and result logic

The core is 967.6 um wide and 332.64 um tall (two tile rows and the 86.4 um spine), and the die is 969.76 by 334.80 um.
The spine's height comes from about 1,500 wires over its worst cut. At about 27 usable tracks per um on M4 and M6 they
need 56 um of tracks, and we start at 86.4 um so that the spine is about 65% used. The first global route of the top
(recorded in ``runs/``) ended with no overflow, so the 86.4 um stand. Before it converged, nearly all of its overflow
lay at the west end, where the node-buffer columns block M2 to M4, and not in the spine.

The tiles stand in two rows of six. Tiles 0 to 5 form the north row, mirrored (MX) so that their pins face the spine,
and tiles 6 to 11 the south row in R0. Tiles 0 and 6 stand at the head of the spine, next to the node buffer. The
channels between tiles are placement blockages and hold no cells.

The node buffer's eight SRAMs stand in four columns of two, 168 um tall and centred on the spine. Each bank is a pair
of columns whose pins (the macro's west edge as drawn, on M4) face the register channel between them, so the west
column of each pair is mirrored (MY). The bank registers sit in that channel and the crossbar at the head of the spine.
The four ray-state SRAMs are stacked above the spine's middle and the two spill SRAMs below it, in one R0 column at the
east end with their pins facing the east-end logic. An 8.64 um gap between the two stacks carries the triangle link.
SRAMs stacked in one column stand one M4 track (48 nm) apart. Each one's ``rd_out[0]`` pin lies 48 nm above its lower
edge, and abutted it would face the M4 obstruction of the SRAM below, where wide metal needs 72 nm.

The L1 pins stand seven M4 tracks apart down the west edge, request first from the north end. The miss queue's request
port stage (the registers that ``l1_req_ready`` loads, which drive the request outputs, and the logic between) is set
down above the north-west SRAM column beside those pins before global placement; left to the placer it stood at the
miss queue, 250 um away. The global route weighs each layer's resistance in its layer assignment; without that it left
M7 2% used, and the critical nets' long wires cost the top 130 ps (``runs/``, tenth pass).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - North, over the east end
     - ``sched_*``, ``rst_n``
     - M5, M7
   * - North, over the channel nearest the die's middle
     - ``clk``
     - M5, M7
   * - West, 200 um centred on the spine
     - ``l1_*``
     - M4, M6
   * - East, the spine and 40 um either side
     - ``tri_*``
     - M4, M6
   * - South, under the east end
     - ``scan_*``
     - M5, M7

The top's grid has M1 and M2 rails and M5 and M6 straps for its own cells, M7 straps on a 10.8 um pitch that also cross
the tiles and join their M6 straps, M8 straps on a 5.4 um pitch and M9 straps 50 um apart for each net, on which the
bumps land. The nearest VDD straps on M9 stand 32 to 38 um in from the east and west edges, so the cells and SRAMs
there are fed sideways on M8, which carries no signals. The SRAMs' M4 supply bars are joined from M5 straps of their
own that run over each SRAM's full height, on a 5.4 um pitch and on 2.7 um over the four stacked ray-state SRAMs, which
draw about 23 mA from one column. Signals route on M2 to M7. The tiles' views block M1 to M6, so M7 alone crosses the
tiles.

The top's flip-flops are split by x into sixteen scan chains. Each chain starts at ``scan_in[i]``, runs through three
of the tiles' 48 chains in tile order, each followed by a lockup latch (``DLLx1``) on that tile's gated clock, then
through its share of the top's flip-flops, and ends at ``scan_out[i]`` through an AND gate with ``scan_en``. The gate
keeps ``scan_out`` at 0 in functional mode, as in the RTL, so the chain's last stage is timed to ``scan_out`` in shift
mode only.

Clocking
--------

The top gates each tile's clock with the ``ICGx4`` in its ``rtu_clock_gate`` wrapper. The floorplan fixes each gate in
the spine 2.7 um from its tile's ``clk`` pin, so the gated branch into the tile is one short net. Synthesis adds an
``ICGx1`` for every register enable of at least four flip-flops at both levels. Its test enable is tied low by
synthesis and joined to ``scan_en`` when the flip-flops are swapped for scan flops, so that shift clocks every register.
Placement times the clock as ideal.

The tile's tree is the tree builder's own, with its wires estimated on M5 and the constraints read again once it is
built, so that the spine budgets count from the registers' mean clock arrival. Its insertion delay appears in the
tile's slow view as the clock pin's ``max_clock_tree_path``.

The top's clock pin stands on the north edge over the channel between the third and fourth north tiles, the channel
nearest the die's middle. Its wire drops down the channel, which holds no cells, to a buffer at the channel's foot,
which drives the root of a trunk in the middle of the spine. The trunk is an H-tree of ``BUFx12f`` along the spine
with eight taps at equal spacing, repeated about every 80 um, so every tap sees the same buffers and wire at every
corner. Each tile gate hangs on the tap nearest its tile's ``clk`` pin.

The top's own registers hang on the taps too, each on the nearest one behind a root buffer of its own, and the tree
builder builds a tree behind each tap root. Synthesis gives each register enable one ``ICGx1`` with up to a few
hundred registers behind it, so each gate is cloned instead: one clone for every cluster of at most 16 of its
registers within 30 um, an ``ICGx4`` for up to eight registers and an ``ICGx5`` above, and the clones are the tree's
sinks. Every clone has the same clock pin load, whatever its drive, and the weaker ``ICGx1`` and ``ICGx2`` left a
quarter of the clock pins over the 60 ps slew limit at TT once routed. An ungated register gets a ``BUFx4`` at its
leaf, so every register sits one stage behind a balanced leaf.

The registers that an input port reaches first (the fill port's word registers one gate from their pins, the L1
request port stage five gates from ``l1_req_ready``) hang on a second root at their tap. Their hold at FF counts from the mean clock arrival with no shared clock path to
credit, so the 5% derates on both sides of the insertion delay take about 49 ps of it. That root is trimmed to clock
them 35 ps at SS and 22 ps at FF ahead of the mean, inside the sign-off's 50 ps window for port registers, which gives
their hold the 22 ps back. Their hold buffers stand at their ``D`` pins. Left to the resizer, the buffer went next to
the port and drove the wire across the west end, where a ``HB4xp67`` cost 380 ps at SS.

Buffers are then added ahead of each root until the mean clock arrival at its registers meets that at the tiles'
registers (the tile pin plus the insertion delay of the tile's view) less the root's offset, at both corners. A clone
whose registers are more than 25 ps early gets a delay buffer at its clock pin. A last trim brings every register
within 40 ps of the mean arrival of the top's registers at both corners, the port registers within 15 ps and the early
input registers within 12 ps of their offset, with a ``BUFx4`` for each early group and by moving a late register one
buffer up its tree.

The tree is balanced on an M5 estimate of its wires and routed on M6 and M7, which are little used. On M4 to M7 the
router took the clock nets round the west end's crowded gcells, and the registers of one tap spread by 266 ps. The
global route stage therefore measures every register again on the routed clock wires before timing repair. Each
root is trimmed until its latest registers (the 99th percentile) are 20 ps after the tiles' registers at SS and
12 ps at FF, less the root's offset. The tree is then walked from the roots down, and every clock cell whose registers
are all early by at least one ``BUFx4`` at both corners gets that many at its input. The changed nets are routed
again, and the step is repeated once. The route repair does the same once on the extracted clock.

The SRAM clock pins are taken off the clock net before the tree is built. Each then gets a buffer of its own beside
the nearest clone or register buffer, fed from the same net, so that an SRAM is clocked with the registers around it.

Constraints and budgets
-----------------------

Each level has one constraint file, read in three ways:

.. list-table::
   :header-rows: 1

   * - Mode
     - Set by
     - Clock
     - ``scan_en``
   * - ``func``
     - sign-off
     - 1,000 ps
     - held at 0
   * - ``shift``
     - sign-off
     - 10,000 ps
     - held at 1
   * - flow
     - no ``SIGNOFF_MODE``
     - 1,000 ps
     - free, shift setup not timed

The flow leaves ``scan_en`` free so that the shift paths through ``SI`` get hold repair. It times neither the setup from
``scan_en`` nor the setup into ``SI`` and ``scan_out``, which sign-off times in shift mode at 10 ns. In ``func`` the timer
would still check setup into ``SI`` and into the tiles' ``scan_in`` pins, because it ignores the ``SE`` condition on
those checks, and the scan wires from the lockup latches miss 1 ns by far. That setup is declared false in ``func``
as well, and its hold stays timed. ``make check-scan-enable`` proves the exception on both routed databases: every scan
flop's ``SE`` and every tile's ``scan_en`` is buffered from ``scan_en``, and the ``scan_in`` ports reach only ``SI``
pins, so ``SI`` is never captured while ``scan_en`` is low. Both levels have 30
ps of setup and 8 ps of hold uncertainty and 5% early and late derates on cells and nets. The SRAMs, which have only a
typical view, are derated by 10%. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 8 fF.
Input and output delays count from the mean clock arrival at the registers (``at_mean_arrival``), with minimum delays of
0 ps.

.. list-table:: Top budgets
   :header-rows: 1

   * - Ports
     - Input and output delay in ``func``
   * - ``sched_*``, ``rst_n`` (north)
     - 450 ps
   * - ``l1_*`` (west)
     - 500 ps
   * - ``tri_*`` (east)
     - 400 ps
   * - ``scan_*`` (south)
     - 400 ps, 40% of the period
   * - every port in ``shift``
     - 4,000 ps, 40% of the period

The tile's budgets come from the spine. A spine register at mid-row drives a tile input through up to three tile
pitches of wire (3 x 127.44 um) and half the spine (43 um), about 425 um in all. At the slow corner we count 70 ps of
clock-to-output, about 50 ps for each 100 um of buffered M4 and M5 wire (215 ps), 50 ps of skew between the top's
register and the tile's gated clock, and the 5% derate, about 350 ps. The tile's own side is the input buffer and up to
60 um of wire to a register inside the tile, about 100 ps plus setup. The outputs are the mirror image: the tile's
output register and its wire to the pin take about 110 to 150 ps, and the top adds the row's message merge (two gate
levels, about 40 ps), the same 425 um of wire and the spine register's setup, about 335 ps with skew.

We give the top 550 ps of each such cycle and the tile the remaining 450 ps (420 ps after uncertainty):

.. list-table:: Tile budgets
   :header-rows: 1

   * - Ports
     - Delay in ``func``
   * - ``node_*``, ``cmd_*``, ``req_credit``, ``msg_credit``, ``rst_n`` inputs
     - 550 ps
   * - ``req_*``, ``msg_*``, ``busy`` outputs
     - 550 ps
   * - ``scan_*``
     - 400 ps, 40% of the period
   * - every port in ``shift``
     - 4,000 ps, 40% of the period

The tile's sign-off configuration holds its constraint file to these figures. The top is timed with the tile's Liberty
view, so a tile path that needs more than its share shows there as a failing top path. Each level's views are written
with ``scan_en`` free and without the flow's setup exceptions, so they carry the setup and hold checks of both modes at
every scan input, and the session that writes a view stops when one of those checks is missing. The placed tile's view
bears the split out: its inputs need about 43 ps of setup at the pin, and its outputs change 150 to 215 ps after the
clock (slow corner, ideal clock).
