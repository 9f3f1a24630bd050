Top, sixth pass
===============

This pass rebuilds the top from its floorplan with three changes, against the fifth pass (``top_route_5``): the
functional mode no longer times setup into ``SI`` (commit 4caacc2, which leaves the flow's own timing as it was), the
clock pin moves and the tree's leaf stages are stronger (995a182), all judged at the tree stage. The tile is the one of
``tile_route_4``, unchanged.

Clock tree
----------

The sign-off run of the fifth pass had 4,396 of 16,803 clock pins over the 60 ps slew limit at TT, at up to 153.6
ps. We traced each pin to the cell that drives its net: 2,862 sat behind ``ICGx2`` clones (up to 16 registers within
30 um), 1,417 behind ``ICGx1`` clones (up to eight registers), 113 behind ``BUFx2`` trim buffers that had taken a whole
clone's registers, and 4 behind the ``BUFx4`` of ungated registers. Every ICG has the same clock pin load (2.06 fF),
whatever its drive, and an ``ICGx5`` has about half the output slew of an ``ICGx2`` for 16% more area. So the clones
are now ``ICGx4`` up to eight registers and ``ICGx5`` above, and the trims are ``BUFx4``.

To judge a tree before routing, we compared each clock pin's slew at the tree stage (SS, placement estimates) with the
same pin in the routed sign-off run at TT. Every pin under 70 ps at the tree stage stayed under 60 ps once routed
(at most 57.4 ps), and most of those over 100 ps failed. A first tree with the new clones left 21 pins over 70 ps, up
to 148.9 ps, all behind ``BUFx4`` buffers of ungated registers whose leaf spread them over up to 90 by 50 um. Those
registers are now clustered like the clones' (at most 16 within 30 um), which took 22 more buffers.

The clock pin stood on the north edge over the east end, and its wire took seven ``BUFx12f`` (about 280 ps at SS)
down the east end and along the spine to the trunk's root. It now stands over the channel between the third and
fourth north tiles, 23.7 um from the die's middle, and one buffer at the channel's foot drives the root.

.. list-table:: Tree stage (placement estimates)
   :header-rows: 1

   * - Figure
     - ``top_route_4``, the fifth pass's tree
     - This pass
   * - tiles' registers, mean clock arrival at SS and FF
     - 967.9, 623.9 ps
     - 764.9, 485.3 ps
   * - clock pins over 60 ps of slew at SS, worst
     - 12,363 of 16,803, 158.8 ps
     - none, 56.8 ps
   * - clock pins over 70 ps at SS
     - 9,756
     - none
   * - gate clones, ungated-register buffers, delay buffers
     - 1,612, 340, 316
     - 1,614, 358, 350
   * - port registers against their mean, over the corners
     - -14.7 to +47.9 ps
     - -14.4 to +48.1 ps (the scheduler's ``u_dispatch/beat_q`` late)
   * - setup and hold after repair
     - -86.3, -13.5 ps
     - -129.3, -0.1 ps

The setup miss is the L1 fill port: every fill input passes two or three ``HB4xp67`` hold buffers. At FF the input
needs about 96 ps of hold. The 5% derates on both sides of a 490 ps insertion take about 49 ps of it, since an input
counts from the reference register's arrival with no shared clock path to credit. Uncertainty and the flop's hold
take 14 ps, and the fill registers' clones arrive up to 27 ps after the mean at FF. Every hold buffer costs about four
times its FF delay at SS, so 96 ps at FF is about 380 ps at SS, more than the roughly 360 ps that the 500 ps budget
leaves at SS. Clocking the fill registers about 25 ps before the mean at FF would halve the hold.

Two scratch trials on the tree stage's database tried that for the 807 registers on input ports, and neither is in
the flow. Moving each of their clones one buffer up its tree gave -37.9 to +35.0 ps against the mean. Also skipping
their trims, moving a clone a second level and delaying those more than 35 ps early gave -43.5 to +43.2 ps. A clone
fed by another clone or by a trim cannot move, and a clone that moves loads the net above it, which makes its
neighbours later.

Global route
------------

The global route ends with no overflow after 15 extra iterations (M2 29.8%, M3 19.7%, M4 28.0%, M5 11.5%, M6 30.6%,
M7 2.5%). With the routed clock wires the port budgets count from
``u_fill_queue/u_queue.entry_q[2119]``, within 0.1 ps of the mean (811.4 ps at SS, 502.7 ps at FF, against 1,033.0 and
653.5 ps in ``top_route_5``).

.. list-table::
   :header-rows: 1

   * - Global route
     - ``top_route_5``
     - This pass
   * - before repair, setup and hold
     - -534.0, -61.8 ps
     - -493.2, -83.8 ps
   * - after the setup repair
     - -118.4 ps, 145 endpoints
     - -151.0 ps, 251 endpoints
   * - hold buffers of the hold repair (one pass)
     - 66
     - 179
   * - saved stage, after legalisation and the incremental route
     - -164.8, -45.0 ps
     - -325.4, -37.8 ps

The failing groups of the saved stage (``5_1_route_global.paths.rpt``) are the fill port again, now at -325.4 ps on
106 endpoints through its hold buffers, then ``l1_req_ready`` into eleven clock gate enables (-126.8 to -170.8 ps) and
into the miss queue's skid registers (-86.8 ps), and paths inside the west end (miss queue -118.3 ps, fill queue to
the rows' request credits -101.4 ps). ``l1_req_ready`` reaches the clock gates of the registers that it enables, whose
clock runs a gate's delay ahead of the registers.

Functional setup without ``SI``, on the fifth pass
--------------------------------------------------

The sign-off slack check was run with the new constraints on a copy of the fifth pass's build (``signoff run
signoff/rtu_top.toml --only exceptions,slack -j 3``, 3,077 s for slack). Setup in func mode at SS is now -164.6 ps on
251 of 27,179 endpoints, where it was -393.3 ps on the scan wires. The failing groups, from the run's path table:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Start and end
   * - 79
     - -164.6
     - ``l1_fill_data`` to ``u_fill_queue/port_data_q``
   * - 11
     - -120.6
     - ``l1_req_ready`` to clock gate enables
   * - 3, 40, 2
     - -96.7, -47.3, -26.3
     - ``u_miss_queue/base_high_next_q`` to ``l1_req_addr``, ``entry_q`` and ``skid_q`` in the miss queue
   * - 24
     - -76.9
     - the rows' ``buffer_count_q`` to ``message_q``
   * - 42, 11, 5
     - -57.4, -17.7, -28.8
     - ``u_fill_queue/port_valid_q`` to clock gate enables and the fill queue's head
   * - 2
     - -71.3
     - the rows' ``node_head_data_q`` into a tile
   * - 32 more in 11 groups
     - -46.6 to -0.2
     - bank arbiter to the node buffer's SRAMs, SRAM to the rows, ``l1_fill_tag`` and ``l1_fill_valid``,
       ``sched_in_data`` to ``u_dispatch/beat_q`` (-17.6) and others

Output setup fails on 3 of 481 outputs, ``l1_req_addr`` at -22.1 ps, as before.

Hold is unchanged by the exception: -37.8 ps at FF on the fill port (190 endpoints), -21.1 ps at SS on a tile's
``msg_data`` into a row's ``buffer_q``.

Detailed route
--------------

The router ran six passes at twelve threads (``TOP_ROUTE_ITERATIONS=5``) in 74 minutes, with 12.9 GB at its peak:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``top_route_5``
     - 36,643
     - 5,461
     -
     -
     -
     -
   * - this pass
     - 25,012
     - 4,584
     - 3,058
     - 181
     - 51
     - 12

The 12 left are M4 and M3 spacing (``5_2_route.drc.rpt``): nine where a wire meets the corner pin of an SRAM's data
bus (``read_word`` bits 0, 128, 384, 640 and 896 of the node buffer at y = 167.4 um, the spill's and the ray state's
first read bits at x = 941.1 um, and one of ``node_data`` at 124.1, 123.5 um), one at a tile's corner pin (129.5,
214.6 um) and two against VSS on M3 (6.8, 186.8 um and 552.2, 203.0 um). The west edge, where the fifth pass left most
of its markers, is clear but for one.

Final stage and GDS
-------------------

The final stage fills the rows, writes the database, netlist, DEF and SPEF and reports on placement estimates: setup
-99.8 ps and hold -38.9 ps (``top_route_5``: -87.1 and -67.5 ps), with the mean clock arrival at the registers at
845.8 ps at SS and 590.8 ps at FF (1,094.4 and 790.0 ps). Its worst groups are ``l1_req_ready`` into the clock gates
(-99.8 ps), the fill port (-80.5 ps) and the fill queue's head (-79.5 ps). The GDS merges the twelve tiles and the
kit's cells (248 cells below ``rtu_top``).

On the final database the SLVT share is 14.96% (``make check-vt-share``), the floorplan figures pass (tile at 52.74%
at floorplan, widest plain channel 4.33 um), and ``make check-scan-enable-top`` passes (16,755 scan flops, 1,626 clock
gates, 12 tiles).

Flat timing
-----------

``make check-flat-timing`` on the routed tile of ``tile_route_4`` and this pass's final top, both extracted, fails at
both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_5`` (``flat_timing_2``)
     - This pass (``flat_timing_3``)
   * - setup at SS
     - -1,483.4 ps (scan wires into ``SI``; functional paths to -137.3 ps)
     - -257.1 ps, TNS -20,099.6 ps, on the L1 fill port
   * - hold at FF
     - -56.6 ps
     - -55.0 ps, TNS -9,631.2 ps
   * - clock skew over every register, SS and FF
     - 213.6, 123.0 ps
     - 318.7, 235.6 ps
   * - over registers on paths through a tile boundary, SS and FF
     - 147.8, 75.8 ps
     - 300.6, 220.3 ps

The skew got worse, and it is the top's own registers that spread: at SS they lie from 577.9 to 880.6 ps, the tiles'
registers from 561.9 to 685.5 ps. The latest are the fill queue's registers and row 0's node head registers at the
west end (968 registers over 750 ps, up to 880.6 ps against a mean of 687.3 ps over the top's registers, from the
sign-off timing session of this pass). At the tree stage the same registers were within 62 ps of the mean on
placement estimates, so the west end's clock wires, routed through the most crowded part of the die, are much slower
than the M5 estimate that the tree was balanced on, while the rest of the tree came out about 100 ps faster. The fifth
pass had the same west-end lateness on a smaller scale (``port_data_q[406]`` 99 ps after the mean).

The setup miss is a fill input whose first ``HB4xp67`` hold buffer drives 31.8 fF of wire to the input buffer, with
754 ps of slew and 375 ps of delay (``flat_slow.rpt``). Where the hold buffers of the fill inputs stand along those
wires was not traced.

What the next pass needs
------------------------

- The tree must be balanced on wires like the routed ones at the west end: clock nets routed before the signals on
  M5 and above, or the tap roots trimmed again after global route with its parasitics, where removing one delay buffer
  ahead of tap 0's root takes about 26 ps at SS off the whole west end.
- The input port registers must be clocked before the mean at FF, by a branch of their own, since the trial moves of
  their clones up the tree did not get there.
- No hold buffer of a fill input may drive the long wire from its pin; the repair needs a rule for that or a cell
  that can drive it.
- The grid change of ``top_ir_1`` is in this pass's successor only.

Sign-off timing of the sixth pass
---------------------------------

``signoff run signoff/rtu_top.toml --only slack,clocks,electrical -j 2`` on this pass's final database (at 72bfbf4,
whose constraints are this pass's), 3,287 s for slack and electrical:

- slack, open (27 of 36 items): setup -307.1 ps at SS in func mode on 359 of 27,181 endpoints, worst
  ``l1_fill_data[89]`` into ``port_data_q[89]`` (the input whose hold buffer drives 31.8 fF); setup at TT -37.7 ps on
  11 endpoints; output setup -31.8 ps on ``l1_req_addr[27]``; hold -55.0 ps at FF on 309 endpoints, worst row 0's
  ``node_head_data_q`` from ``QN`` into the next flop's ``SI``, -36.0 ps at TT and -8.4 ps at SS, all on scan paths
  at the west end, where the routed clock is late.
- electrical, open (1 of 13 items): slew over 0.32 ns on 1,107 pins at SS (worst 0.77 ns, the same fill input) and
  237 at TT, load over 92.16 fF on 9 to 10 pins (worst 104.4 fF).
- clocks had not reported when this record was written. The run's own TT timing table lists 14 clock pins over 60
  ps (4,396 in ``top_route_5``), the worst 137.3 ps at ``u_fill_queue/port_data_q[400]``, again at the west end.
