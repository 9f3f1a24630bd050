Top, seventh pass
=================

This pass rebuilds the top from synthesis with the tile of ``tile_route_4``, unchanged. It takes on the sixth pass's
misses at their causes: the L1 ports' registers, the input port registers' clock and hold, the taps on routed clock
wires, and the router's violations at the SRAMs' corner pins.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cause in the sixth pass (``top_route_6``)
   * - 9f21e3a
     - the registers that ``l1_req_ready`` loads keep their multiplexer and get no clock gate
     - ``l1_req_ready`` into eleven gate enables, -119.5 to -170.8 ps at global route
   * - 5796740
     - the fill port's tag and word load in every cycle
     - kept out of gating by synthesis, ``l1_fill_valid`` drove 513 multiplexers through a chain of six
       ``BUFx16f`` (-64.0 ps at placement, in a start of this pass that was stopped)
   * - 0973ca6
     - stacked SRAMs one M4 track apart, the core's M5 straps 3 nm west
     - eight router violations where ``rd_out[0]``, 48 nm above an SRAM's lower edge, faced the obstruction of the
       SRAM below (72 nm needed), and two where an M3 via pad stood 15 nm from the next track's wires
   * - 0460111
     - input port registers on an early root at each tap, their hold buffers at the ``D`` pins, the port buffers on
       their pins, and the tap delays set again on the global route's clock wires
     - the fill port's hold buffers (one drove 31.8 fF at 0.76 ns of slew), and the west end's registers up to 193 ps
       late once routed

The SRAM spacing was found on the routed database: each marker spans exactly the pin's width across the 48 nm gap
to the lower SRAM's M4 obstruction (for example ``read_word[384]`` at 48.040, 167.424 to 48.064, 167.472 um), and
the kit's technology LEF counts the obstruction's full width (``USEMINSPACING OBS OFF``). A test design with two
pairs of SRAMs kept the same two violations through 21 router passes when abutted and had none with the gap.

The taps on routed wires were measured first on the sixth pass's final database with its extracted parasitics. The
tiles' registers are clocked at 622.5 ps at SS there, and the taps' registers from 595.7 ps (tap 1) to 716.3 ps
(tap 0, the west end) and 719.5 ps (tap 4). At the tree stage, on the M5 estimate, the tiles' registers were at
764.9 ps and every tap within 760.0 to 785.0 ps. The estimate was pessimistic overall and uneven across the taps,
which a trim on the global route's wires can follow.

Sign-off's gatesim already runs the bench's ``refine`` case on the final netlists (``final/test=refine``, passing
from four starts on the tile in ``signoff_tile_4``). A project-side netlist simulation of the same case was tried and
is not kept, since it would copy that check. Its top run failed on the bench's in-reset check of
``sched_in_ready``: the bench drives ``rst_n`` with a non-blocking assignment at a clock edge, and the netlist's
reset-pipe flop, behind two buffers, took it one edge later than the bench's checker expects. Sign-off's gatesim did
not show this on the fifth pass, and the bench's reset driver is left as it is. This is listed as a weakness of the
bench.

Starts that were stopped
------------------------

Two starts of this pass were stopped and one stage failed, each rebuilt from the stage that changed:

- The first placement, with the fill strobe kept out of clock gating by synthesis (9f21e3a), missed by 64.0 ps at
  placement through the strobe's chain of six ``BUFx16f`` and was stopped for the RTL change (5796740).
- The placement after that was stopped in global placement for the SRAM spacing and the M5 offset (0973ca6).
- The first global route stopped after the tap trim with ``[ERROR EST-0104] inconsistent parasitics state`` in the
  resizer. Nets edited outside the resizer stay marked stale after an estimate from the global route, and only a
  placement estimate clears them. A test on the sixth pass's global route reproduced the error and cleared it with a
  placement estimate ahead of the global route's.

Two stage keys were written by hand, each after a change that leaves the stage's result as it was. Synthesis of the
tile with the port-enable step (9f21e3a) gave a netlist byte-identical to the one built, so the tile's stages were
keyed again rather than rebuilt. The change that cleared EST-0104 touched ``port_registers.tcl`` only in its global
route branch, so the tree stage, which counts that file, kept its database under a new key.

Clock tree
----------

.. list-table:: Tree stage (placement estimates)
   :header-rows: 1

   * - Figure
     - ``top_tree_6``
     - This pass
   * - setup and hold after repair
     - -129.3, -0.1 ps
     - -37.9, -1.8 ps
   * - worst setup group
     - fill port through its hold buffers
     - ``rst_n`` into the reset pipe (-37.9 ps, 2 endpoints), then ``l1_req_ready`` into the request registers
       (-14.9 ps)
   * - tiles' registers, mean clock arrival at SS and FF
     - 764.9, 485.3 ps
     - 765.4, 484.1 ps
   * - input port registers on early roots
     - none
     - 801 (471 at the west end's fill port), from -18.0 to +21.0 ps of their target (mean less 35 ps at SS, 22 ps
       at FF)
   * - port hold buffers at the ``D`` pins
     - none
     - two rounds, 740 then 432 registers, worst -71.5 ps before them
   * - hold buffers of the general repair
     - about 4,175
     - 3,199

Global route
------------

The global route ends with no overflow after 10 extra iterations (M2 29.2%, M3 19.0%, M4 28.1%, M5 10.1%, M6 31.8%,
M7 1.9%). On the global route's wires the taps' registers came out from 779.5 to 806.6 ps at SS against 771.3 ps at
the tiles' registers, a spread of 27 ps where the sixth pass's extracted clock spread 124 ps. The trim took one delay
buffer out ahead of six roots, which left the roots from 767.8 to 793.1 ps. So the global route's wires, like the
tree's estimate, do not show what the extracted clock showed, and the route repair stage trims the taps once more on
the extracted clock.

.. list-table::
   :header-rows: 1

   * - Global route
     - ``top_route_6``
     - This pass
   * - before repair, setup and hold
     - -493.2, -83.8 ps
     - -222.0, -23.7 ps
   * - port hold buffers at the ``D`` pins
     - none
     - 9 registers, one round
   * - hold buffers of the general repair
     - 179
     - 222
   * - saved stage, setup and hold
     - -325.4, -37.8 ps
     - -33.8, -6.9 ps
   * - setup TNS of the saved stage
     - -16,246.8 ps
     - -1,117.9 ps

No port group is among the first 25 failing groups before repair, where the fill port led both earlier passes. The
saved stage's worst groups are the node buffer's ``late_valid_q`` into the rows' ``node_head_data_q`` (-33.8 ps, 67
endpoints), the rows' ``buffer_count_q`` into ``message_q`` (-8.4 ps) and ``l1_req_ready`` into the request registers
(-5.0 ps). ``late_valid_q`` also drives the node buffer's multiplexers at 425 ps of slew (limit 320 ps), left after
the hold repair's incremental route. Hold is -6.9 ps on a scan path into the fill port's registers.

Detailed route
--------------

The router ran six passes at twelve threads (``TOP_ROUTE_ITERATIONS=5``) in 72.6 minutes, with 12.4 GB at its peak,
and left no violation:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``top_route_6``
     - 25,012
     - 4,584
     - 3,058
     - 181
     - 51
     - 12
   * - this pass
     - 37,463
     - 5,132
     - 3,475
     - 123
     - 2
     - 0

The first pass met more violations than the sixth pass's, and the later passes cleared them. None was left at the
SRAMs' corner pins or against the VSS via pads.

Final stage and GDS
-------------------

The final stage reports on placement estimates: setup -39.0 ps (``rst_n`` into the reset pipe's first stage, then
``l1_req_ready`` into the request registers at -27.3 ps) and hold -40.3 ps at FF on the fill port. Its worst hold
path passes two ``BUFx4_ASAP7_75t_SL`` named ``port_hold_*``: the hold cells that the tree stage put at the ``D``
pins as ``HB4xp67`` were resized by the global route's setup repair, which runs ahead of its hold repair, and so lost
most of their delay. The hold cells at the ports need to be kept from setup repair (``set_dont_touch``), or setup
repair must not resize them. The GDS merges the twelve tiles and the kit's cells (253 cells below ``rtu_top``).

Not run
-------

``signoff run signoff/rtu_top.toml --only slack,clocks,electrical,routing -j 4`` was started on this pass's final
database after its GDS and had not reported when the session's work landed, so this pass has no sign-off figures
yet. Flat timing, skew across the hierarchy, the static drop on the new grid, drc and lvs were not run on it. The
route repair stage was not run on this pass's route.
