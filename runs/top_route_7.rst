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

Route repair on a copy of this route
------------------------------------

The route repair stage was tried on a copy of this pass's routed database and SPEF, at six threads, with the tiles'
views of ``tile_route_4``. It reads the extracted parasitics in full once nets named like an instance take plain
names in the SPEF (b7b0924, from ``STA-1652`` on the early roots' ``clock_tap_*`` nets). Before any change, on the
extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Extracted, before repair
   * - setup at SS
     - -120.3 ps on 259 endpoints, ``u_node_buffer/late_valid_q[1]`` into ``g_row[1]``'s ``node_head_data_q[307]``
   * - hold at FF
     - -21.9 ps on 125 endpoints, the fill queue's head word into the node buffer SRAMs' ``wd_in``
   * - slew over 0.32 ns, load over 92 fF
     - 1,073 pins, 11 pins
   * - taps' registers against their targets
     - +13.5 to -30.8 ps, with the tiles' registers at 690.2 ps at SS and 437.1 ps at FF

The worst setup path launches at 735.0 ps and is captured at 636.2 ps, so about 100 ps of its miss is skew inside
one tap's routed branch, with an ``AO21x1`` driving 25.7 fF at 295 ps of slew on top of it. The worst hold path is
captured by an SRAM whose clock arrives 97 ps late at FF. The trim added six delay buffers. The slew repair found 775
violations and resized 207 cells and inserted 215 buffers, the hold repair put 428 delay cells at capture pins with
none left, and setup repair went from -72.6 to +0.2 ps, timing the changed nets on their Steiner estimates. The
legaliser moved a cell 23.8 um at most, and the incremental global route rerouted 1,214 nets. The detailed router
then had 1,686 nets to route after 1,035 wires were taken out. Its pin access took 8 minutes, and its first pass
was running when the machine stopped, so the stage has no figures after repair.

Three starts of this trial failed before that one, each at a cause that is now fixed in the script:

- With the resizer on the global route's parasitics and a full global route of the routed top, some nets got a
  route to one of their pins only (``RSZ-0074``).
- With the same parasitics and an incremental global route, the resizer's own incremental routes drove an edge's
  usage below zero (``GRT-0228``, usage 65535). The stage now opens one incremental global route before its first
  edit and times the changed nets on Steiner estimates, the rest on the SPEF.
- The tap trim stopped with ``invalid command name "NULL"``: a delay buffer's name was taken by one of the global
  route's, so no instance was made. The numbering now goes on past taken names.

The hold cells at the ports are now kept from the resizer (7a29552), which marked 1,181 of them on this route.

Sign-off routing check on this route
------------------------------------

``signoff run signoff/rtu_top.toml --only routing`` was started on the final database of this pass and stopped
before it reported, because the machine stopped. Its partial log already lists markers that the router did not
report, in the spine between y = 195 and 207 um, for example:

- M4 minimum width on ``net39002`` at (320.915, 206.544) um, where a ``VIA34`` at x = 320.877 um (an M3 track) and a
  ``VIA45`` at x = 320.892 um (an M5 track) stack with a 15 nm M4 jog between them
- end-of-line keep-out on M5 and M6 at the node data nets near (443.9, 207.6) um, corner spacing on M2 and M3, and
  M5 end of line on ``cmd_data_30_`` at x = 239.95 um
- 0, 5 and 20 markers in the first three windows over ``tile17``

The cause of the jog is not found yet. The routed DEF carries patch rectangles at some of these places.

Not run
-------

This pass has no complete sign-off figures. The sign-off run of slack, clocks, electrical and routing had not
reported when its first results landed, and the routing check started again alone was stopped with the machine. Flat timing, skew
across the hierarchy, the static drop on the new grid, drc and lvs were not run on it. The route repair stage ran to
its router on a copy and was stopped there. The machine that held this pass's databases was replaced, so the next
pass rebuilds both levels from a clean checkout.
