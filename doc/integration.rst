Rajgir-RTU integration
======================

Rajgir-RTU is one hard macro, ``rtu_top``, built in ASAP7 for 1.0 GHz at the slow corner (0.63 V, 100 C). The chip
places 96 copies, one beside each shader core. Inside, twelve copies of the hardened tile ``rtu_tile`` stand in two
rows around a spine, with the node buffer's eight SRAMs at the west end and the ray-state and spill SRAMs at the east
end. The chip connects only to the top's pins. Each figure below names the run that made it, as the runs table in
``runs/`` names it, or the file it was read from.

**The block is not signed off.** The open items are listed in ``signoff/pending``, and the last section gives what
the figures here rest on.

Outline
-------

The die is 969.76 by 334.80 um (324,676 um2) and its core starts 1.08 um inside each edge. The tile is 123.12 um
square. Positions below are read from the final database of ``top_route_6`` (``build/rtu_top/6_final.odb``), in um
from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Part
     - x
     - y
     - Orientation
   * - node buffer, eight ``fakeram_256x128`` in four columns
     - 11.88 to 124.12
     - 83.42 to 251.42
     - MY and R0 by column
   * - north tile row, tiles 0 to 5
     - 128.45 to 888.77
     - 210.60 to 333.72
     - MX, pins facing the spine
   * - south tile row, tiles 6 to 11
     - 128.45 to 888.77
     - 1.08 to 124.20
     - R0
   * - ray state, four ``fakeram7_128x64``
     - 941.13 to 957.85
     - 171.74 to 258.14
     - R0
   * - spill, two ``fakeram_256x64``
     - 941.13 to 957.85
     - 79.10 to 163.10
     - R0

The spine runs between the tile rows, from y = 124.20 to 210.60 um. The tiles stand on a 127.44 um pitch, with
plain channels of 4.32 um between them that hold no cells.

We put no halo into the outline. The pins reach the die edge, and the chip sets the spacing to its neighbours.
The chip must route nothing over the block, which uses all layers from M1 to M9:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - M1, M2
     - rails of the standard cells, signals on M2
   * - M3 to M6
     - signals, with supply straps on M5 and M6 every 5.4 um. The tiles block M1 to M6.
   * - M7
     - signals of the top (its highest signal layer, and the only one that crosses the tiles), supply straps every
       10.8 um that join the tiles' M6 supply pins
   * - M8
     - supply only
   * - M9
     - supply straps and bumps, one strap per net every 50 um

Pins
----

The 1,447 signal pins sit in bands on the four edges (621 west, 403 east, 390 north, 33 south), as the plan places
them (the plan, section Floorplan). The table gives each port's layers and where its pins lie along the edge, in um
from the die's lower left corner (x on the north and south edges, y on the west and east edges). Pins on M4 and M5
are 0.096 um apart and those on M6 and M7 0.128 um apart. A pin is 0.024 by 0.084 um on M4 and M5, and 0.032 by
0.069 um on M6 and M7, its long side into the die.

The table is read from ``top_route_6`` and is out of date in two places. From the ninth pass the 621 L1 pins stand
0.336 um (seven M4 tracks) apart down the west edge, all on M4, in the order ``l1_req_valid``, ``l1_req_ready``,
``l1_req_addr[41:0]``, ``l1_req_tag``, ``l1_fill_valid``, ``l1_fill_tag``, ``l1_fill_data[511:0]`` from y 271.73 down
to 63.41 (``top_route_9_pins``). From commit 6599f36 ``rst_n`` stands beside ``clk`` over the channel between tiles 2
and 3 (x 507.46 in a scratch build to placement); no routed build has it yet. The table is rewritten from the final
database that is signed off.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Pins, layer
     - Span along the edge (um)
   * - North
     - ``clk``
     - in
     - 1, M5
     - 509.68
   * - North
     - ``rst_n``, ``sched_in_valid``, ``sched_in_ready``
     - in, in, out
     - 3, M5
     - 891.76 to 892.24
   * - North
     - ``sched_in_data``
     - in
     - 232 on M5, 24 on M7
     - 888.78 to 910.96, six bits at 968.08 to 968.56
   * - North
     - ``sched_out_valid``, ``sched_out_ready``
     - out, in
     - 2, M7
     - 907.79 to 907.92
   * - North
     - ``sched_out_data``
     - out
     - 125 on M7, 3 on M5
     - 891.85 to 908.05
   * - West
     - ``l1_fill_data``
     - in
     - 312 on M4, 200 on M6
     - 152.27 to 190.48, 72 bits at 260.56 to 267.37
   * - West
     - ``l1_fill_valid``, ``l1_fill_tag``
     - in
     - 33, M4
     - 175.21 to 178.19, one tag bit at 260.46
   * - West
     - ``l1_req_valid``, ``l1_req_ready``, ``l1_req_addr``, ``l1_req_tag``
     - out, in, out, out
     - 76, M4
     - 178.28 to 185.48
   * - East
     - ``tri_hit_valid``, ``tri_hit_data``
     - in
     - 81, M4
     - 161.00 to 168.11, six bits at 84.20 to 84.68
   * - East
     - ``tri_req_credit``
     - in
     - 1, M4
     - 168.20
   * - East
     - ``tri_req_valid``, ``tri_req_data``
     - out
     - 197 on M6, 124 on M4
     - 161.04 to 186.13
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 33, M5
     - 888.78 to 891.85

The spine's middle is at y = 167.40 um, which the west and east bands straddle. The clock pin stands over the channel
between the third and fourth north tiles. The ports' fields and handshakes are given in the interface document,
section Top ports.

Supplies and bumps
------------------

VDD and VSS are pins on M9, as straps 1.6 um wide that run the die's full height (y = 1.07 to 333.73 um). The
bump sites follow from the straps (``flow/rtu_top/bumps.tcl``, which writes ``signoff/rtu_top.bumps.toml``):

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps, centre x (um)
     - Bumps along a strap, y (um)
     - Bumps
   * - VDD
     - 19, from 38.08 to 938.08 every 50
     - every 50, from y = 25 on the first strap and every second one after it, from y = 50 on the rest
     - 124
   * - VSS
     - 20, from 13.08 to 963.08 every 50
     - the same
     - 130

The pattern is a staggered 50 um pitch per net. The drop analysis feeds each bump as three points over a 16 um pad,
so the figures below hold only with the chip's bumps on these sites. The nearest VDD straps stand 32 to 38 um in from
the east and west edges, and the cells there are fed sideways on M8.

The static drop allowed from the bumps to any cell is 2% of the supply per rail. The block takes all of it:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - top, from the bumps to the top's cells and the tiles' M6 pins
     - 1.5% (10.5 mV)
     - 2.47% on VDD and 1.97% on VSS, worst at the ray-state SRAMs. The grid now in the flow gives 1.25% and 1.05%
       in a scratch analysis of the same routed top.
     - sign-off run on ``top_route_5``, grid analysis in ``top_ir_1``
   * - each tile
     - 0.5% (3.5 mV)
     - 0.050% (0.35 mV)
     - ``signoff_tile_6``

The sixth pass (``top_route_6``) was built with the grid of the fifth, and its drop was not analysed. The grid change
keeps M9 and the bump sites as they are. The standard cells of the whole block draw 203.417 mW at full load on the
workload and 22.187 mW with all tiles drained (``idle_routed_1``, on ``tile_route_4`` and ``top_route_5``). The SRAMs
come on top of that, at the specification's 2.5 mW for each node-buffer SRAM and 1.2 mW for each of the others.

Clock
-----

``clk`` drives one ``BUFx12f_ASAP7_75t_SL`` at the foot of the channel below the pin, which feeds an H-tree along the
spine (the plan, section Clocking). Its load is 10.0 fF of wire (``build/rtu_top/6_final.spef`` of ``top_route_6``)
and the buffer's input, 2.34 fF at SS and 2.83 fF at FF. The block was timed with a ``BUFx4_ASAP7_75t_R`` driving the
pin.

The block's timing views (``build/rtu_top/rtu_top_{slow,typical,fast}.lib``, from ``make top-views``) have not been
written for ``top_route_6``, and there is no Liberty figure for the pin's insertion delay yet. The stage reports give
the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - Stage of ``top_route_6``, parasitics
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - From
   * - clock tree, placement estimates
     - 787.2
     - not measured
     - 489.8
     - ``build/rtu_top/4_1_cts.port_clock.rpt``
   * - global route, routed clock wires
     - 811.4
     - not measured
     - 502.7
     - the ``top_route_6`` record, section Global route
   * - final stage, placement estimates
     - 845.8 (clock pins from 688.2 to 1,001.5)
     - not measured
     - 590.8
     - ``build/rtu_top/6_final.rpt``
   * - sign-off timing, extracted
     - 687.3 over the top's registers (577.9 to 880.6), the tiles' registers from 561.9 to 685.5
     - not measured
     - not measured
     - ``signoff_top_6_timing`` and ``flat_timing_3``

The port budgets below count from the clock at the register nearest this mean (the plan, section Constraints and
budgets). The chip's tree should therefore treat the block's ``clk`` pin as a sink with this insertion delay, and
deliver the clock there earlier than to the chip's registers at the other end of each port, by the block's figure at
each corner. Any difference between the chip's tree and the block's from SS to FF comes out of the port budgets. The
figure is not settled. It moved by about 160 ps between the stages above, and the block's skew across its
hierarchy is 318.7 ps at SS against 100 ps (``flat_timing_3``), with the west end's registers late. The Liberty views
will carry the figure once they are written from a signed-off route.

Each tile's clock passes an ``ICGx4`` in the spine, 2.7 um from the tile's ``clk`` pin. Its enable is registered in
the top (``rtu_tile_clocks``) and holds the gate open:

- while the top is in reset, so that the tile's registers see their synchronous reset,
- once the dispatch unit reserves a slot of the tile, which it does two cycles ahead of the install,
- while the tile reports ``busy`` (a slot active, a queue entry held or a credit out).

``scan_en`` opens the tile gates and the register gates of both levels. The tiles' insertion delay, from their
views of the signed-off tile (``tile_route_7``, ``max_clock_tree_path`` on the rising edge), is 288.2 ps at SS,
214.6 ps at TT and 174.6 ps at FF. The top's tree balances it against the top's registers.

Port budgets
------------

Each functional port is registered in the block (the plan, section Port registers of the top). The budget is the
chip's share of the cycle at the port. For an input it is the longest path on the chip's side from its register to
the pin, and for an output the longest path from the pin to the chip's register, setup included. The block takes the
rest of the cycle. The minimum delays are 0 ps. An input must therefore hold until the clock edge at the block's
reference register, and the block's outputs hold until that edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - ``func``, 1 ns
     - ``shift``, 10 ns
   * - scheduler and reset
     - ``sched_*``, ``rst_n``
     - north
     - 450 ps
     - 4,000 ps
   * - L1
     - ``l1_*``
     - west
     - 500 ps
     - 4,000 ps
   * - triangle unit
     - ``tri_*``
     - east
     - 400 ps
     - 4,000 ps
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 400 ps (40% of the period)
     - 4,000 ps (40% of the period)

The same figures hold for inputs and outputs. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded
with 8 fF, with 30 ps of setup and 8 ps of hold uncertainty and 5% derates on cells and wires. The chip must drive
each input at least as hard and load each output with at most 8 fF, or place a buffer at the pin.

The block does not meet its side of the west budget today. In the sign-off timing of ``top_route_6``
(``signoff_top_6_timing``), setup at SS misses by 307.1 ps on the L1 fill port, whose inputs pass hold buffers, and by
31.8 ps on the output ``l1_req_addr``. The stage reports of the pass also show ``l1_req_ready`` short into the clock
gates that it enables (-99.8 ps in ``build/rtu_top/6_final.rpt``). The records of this pass name no miss at the north,
east or scan ports.

Reset
-----

``rst_n`` is synchronous and active low, and the clock must run while it is low. The scheduler, the L1 and the
triangle unit share it, since the block drops everything in flight (the interface document, section Ordering and
shared resources). The interface sets no least length. The bench holds ``rst_n`` low for 8 or 16 cycles from
power-up, and its ``reset`` run for 2, 3, 5 and 9 cycles in traffic.

The top samples ``rst_n`` in three pipelines of ``RESET_CYCLES`` (4) stages, one for each region, and enters reset
the cycle after it first samples ``rst_n`` low. The tiles enter reset three cycles later. Counting the first edge that
samples ``rst_n`` high as edge 1, the top's regions and the tiles run from edge 5. ``sched_in_ready`` rises after edge
4, and a beat offered then moves at edge 5. The bench's ``reset`` run measures this for each of its four resets in
traffic.

.. list-table::
   :header-rows: 1

   * - Ports
     - In reset
   * - ``sched_in_ready``
     - low from the edge after the first that samples ``rst_n`` low until after edge 4
   * - ``sched_out_valid``, ``l1_req_valid``, ``tri_req_valid``
     - low
   * - ``sched_out_data``, ``l1_req_addr``, ``l1_req_tag``, ``tri_req_data``
     - not reset, unknown until their first transfer
   * - ``l1_fill_valid``, ``tri_hit_valid``
     - fills and leaf responses dropped
   * - ``tri_req_credit``
     - ignored. The block leaves reset holding ``TRI_CREDITS`` (8) credits.
   * - ``sched_in_valid``, ``sched_out_ready``, ``l1_req_ready``
     - no transfer, since the matching ready or valid is low
   * - ``scan_out``
     - 0 while ``scan_en`` is low

``sched_in_ready`` is still high in the cycle after ``rst_n`` is first sampled low, and a beat that moves at the next
edge is dropped with the rest. After reset the node base, cull modes and any-hit policy are 0 (the interface
document, section Configuration registers). When the scene's node base is not 0, the first beat must be a
configuration beat.

Scan
----

The block has sixteen scan chains, ``scan_in[i]`` to ``scan_out[i]``. Each runs through three of the tiles' 48
chains in tile order, each followed by a lockup latch on that tile's gated clock, then through 1,047 or 1,048 of the
top's 16,755 scan flops, and leaves through an AND gate with ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - chains, length
     - 16 of 7,626 or 7,627 flops, all intact
     - ``make check-scan-top`` on ``top_route_5`` final
   * - tile chains
     - 4 x 2,193 flops per tile, all intact
     - ``make check-scan-tile`` on ``tile_route_3``
   * - scan flops and clock gates behind ``scan_en``
     - top 16,755 flops and 1,626 gates, 12 tiles of 8,772 flops and 55 gates
     - ``make check-scan-enable`` on ``top_route_6`` and ``tile_route_4``
   * - shift clock
     - 100 MHz (10 ns), ``scan_en`` held high
     - the constraints' ``shift`` mode

``scan_en`` is 0 in functional mode and 1 for the whole shift. It opens the clock gates, and ``scan_out`` is 0
while it is low. Its setup to the flops' ``SE`` pins is timed in neither mode, because sign-off holds it constant in
both. The tester must let it settle before the next clock edge, and how long that takes has not been measured. A full
load or unload takes 7,627 shift cycles, 76.3 us at 100 MHz. The scan chains of ``top_route_6`` were not traced
again, and its hold misses by 55.0 ps at FF on scan paths at the west end (``signoff_top_6_timing``). Until that is
fixed, shift can fail at any clock rate.

Estimates and open items
------------------------

The block is not signed off, and ``signoff/pending`` lists what is open. The figures above rest on these estimates:

- The 14 SRAMs are the kit's fake SRAM models (fakeram), with a typical Liberty view alone that is read at SS and FF
  with a 10% derate. Their timing, power and pins come from these models, and the chip's real memories will need
  them measured again.
- The top is timed with the tile's views, written from the routed and extracted tile of ``tile_route_4``, whose route
  still has 2 router violations.
- The clock tree, global route and final stage figures of the top use placement or global-route parasitics. Only
  the sign-off runs and ``make check-flat-timing`` use extracted ones.

Open or not run, as of the eleventh pass (``top_route_11b``, ``signoff_top_7``):

- setup -2.3 ps at SS on one node buffer SRAM address, hold -20.5 ps at SS and -9.2 ps at FF on ``sched_in_data[48]``
  and ``[95]``, and the slew misses of the long spine nets
- flat timing (-166.5 ps at SS into the far tiles' node inputs, whose 1.27 ns of slew the tile's view does not see)
  and the skew across the hierarchy at SS (123.4 ps against 100 ps; 81.1 ps at FF), from ``flat_timing_4``
- the pin and outline tables above, which are read from ``top_route_6``

The block's Liberty at SS, TT and FF now comes from the routed top and carries setup and hold checks on ``scan_en``
and all 16 ``scan_in`` bits. The top passes DRC and static drop (1.25% on VDD, 1.05% on VSS) in ``signoff_top_7``.
