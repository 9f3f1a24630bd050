Top, third pass
===============

The top of the frozen RTL (commit 1aa944e for the top's RTL; the tile's assertion change of 4bb8311 came after the
top's synthesis and does not change its netlist) was built from its RTL with ``make THREADS=4 top-place``, on the
timing views of the routed tile of ``tile_route_2``, written again by the timer from the tile's netlist and SPEF
(e47a8f3). The tree of ``top_tree_3.rst`` was then built with ``make THREADS=4 -o build/rtu_top/3_3_place.odb
top-cts``, and global route ran with ``-o build/rtu_top/4_1_cts.odb``, so that the tile's views written meanwhile did
not start the top again from placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - synthesis
     -
     -
     - 67,983 cells, die 969.76 x 334.80 um from the floorplan, as before
   * - global placement (``3_1_global``)
     - -78.7
     - -27.5
     - ideal clock
   * - detailed placement (``3_3_place``)
     - +9.3
     - -27.4
     - ideal clock, 207,798 um2 with macros, 65%
   * - clock tree, first run (HB cells barred)
     - -21.5
     - -116.0
     - hold repair stopped at its limit of 9,350 BUFx2 (RSZ-0060), 3,474 of them in the west eighth
   * - clock tree and repair (``4_1_cts``)
     - -93.2
     - -7.1
     - 4,570 hold buffers (4,567 HB4xp67_R), 2,037 in the west eighth
   * - global route (``5_1_route_global``), before repair
     - -313.8
     - -85.4
     - no overflow after 13 extra iterations (``top_route_2``: 17 after 50)
   * - global route, after repair
     - -106.4
     - -35.5
     - no overflow after the incremental route; 898 more hold buffers
   * - detailed route (``5_2_route``), trial of two passes
     -
     -
     - 37,230 violations after the first pass, 5,144 after the second (``make THREADS=6 ROUTE_ITERATIONS=1``, 104
       minutes, 12 GB)

Clock tree
----------

The tree met the tiles at every tap (after the tap delays, -15.5 to +4.2 ps at SS and +3.9 to +10.5 ps at FF against
the tiles' registers at 969.0 and 623.5 ps). The top's registers lie from -38.4 to +78.8 ps of their mean, 657 of
16,156 outside 30 ps, and the port registers from -14.9 to +53.2 ps (50 outside 30 ps). The stage made 1,602 gate
clones from 116 gates, 345 register buffers and 322 delay buffers. ``top_route_2`` had -206.6 to +239.8 ps and 11,270
outside 30 ps.

Hold at the ports
-----------------

Setup after the tree fails on the L1 fill port alone, and that follows from the hold buffers on it::

   endpoints  slack ps  depth  start -> end
        150     -93.2      3  l1_fill_data[*] -> u_fill_queue/port_data_q[*]$_DFFE_PP_
         14     -47.0      3  l1_fill_tag[*] -> u_fill_queue/port_tag_q[*]$_DFFE_PP_
         18     -37.2      4  sched_in_data[*] -> u_dispatch/beat_q[*]$_DFFE_PP_

An input's budget counts from the mean clock arrival, through a register near the mean as the reference pin. The
timer gives no reconvergence credit between that reference and the port register's clock, so the 5% derate acts on
the whole insertion delay on both sides: about 60 ps of hold at FF and 115 ps of setup at SS with this tree (about
620 ps and 990 ps of insertion). The hold repair put two HB4xp67_R on each such input, 126 ps at FF and 327 ps at
SS::

   l1_fill_data[74] (in)                                       6.3
   hold46290/Y (HB4xp67_ASAP7_75t_R)                         158.7   (57.7 at FF)
   input43620/Y (BUFx2_ASAP7_75t_L)                           64.1
   hold46291/Y (HB4xp67_ASAP7_75t_R)                         168.6   (68.1 at FF)
   slack (VIOLATED)                                          -98.9   at SS, on placement estimates

A chain of BUFx2 would cost about 225 ps at SS for the same hold. The remedies are a shorter insertion delay (the clock
pin sits at the east end of the north edge, and 230 ps of the insertion is the wire from it to the middle of the
die) and port registers clocked somewhat early. Neither is in this pass.

Global route
------------

With about half the hold buffers of ``top_route_2`` and M5 to M7 at 15% reserve, global route converged after 13
extra iterations with no overflow (M2 29.8%, M3 19.7%, M4 28.3%, M5 11.2%, M6 30.1%, M7 2.2%). It took 92 minutes,
most of them in repair, whose design repair alone worked through 58,000 nets. Repair took setup from -313.8 to
-106.4 ps. What is left, after repair, in groups of start and end::

   endpoints  slack ps  depth  start -> end
          54    -106.4      5  l1_fill_data[*] -> u_fill_queue/port_data_q[*]$_DFFE_PP_
          34     -99.2     18  g_row[*].u_row/request_q[*]$_DFFE_PP_ -> u_bank_arbiter/access_node[*]$_DFFE_PP_
          96     -97.0     13  u_node_buffer/late_row_q[*]$_DFFE_PP_ -> g_row[*].u_row/node_head_data_q[*]$_DFFE_PP_
          11     -89.5      5  u_miss_queue/l1_req_addr[*]$_DFFE_PP_ -> l1_req_addr[*]
          37     -73.9      5  sched_in_data[*] -> u_dispatch/beat_q[*]$_DFFE_PP_
           1     -62.8      5  l1_req_ready -> clock_gate_1492
         232     -55.6     16  u_bank_arbiter/fill_pop$_SDFF_PN0_ -> u_fill_queue/head_data[*]$_DFFE_PP_

The port groups are those of the section above: the derate on the insertion delay takes about 115 ps from every
port budget at SS. The bank arbitration (request to access node, 18 levels) and the node buffer's late row into the
spine's head registers cross the west end, and the fill-queue pop drives the head of 16 entries of 472 bits. Hold
repair then stopped improving on ``u_fill_queue/port_data_q[246]`` (-30.7 ps with its 5 ps margin), where hold and
setup meet, and went on adding buffers elsewhere for 1,200 iterations.

The stage's script was edited while the stage ran (the ``ALLOW_CONGESTION`` option). OpenROAD reads its script as
it goes, so the stage stopped on the changed lines after it had saved its database (``invalid command name "rbose"``,
in the picture step). The database is complete, and its key was written by hand from the script as committed,
which behaves the same with the option unset. Scripts are no longer edited while their stage runs.

Final, GDS and the first sign-off run
-------------------------------------

The final stage ran on the two-pass trial route and wrote the GDS of the top with the twelve tiles merged. Its
report, on placement estimates, gave setup -139.6 ps at SS and hold -71.7 ps at FF, and SLVT was 14.75% of the top's
cells. The machine that held this build was stopped while the first full ``signoff run signoff/rtu_top.toml`` was
still working, so its logs and databases are lost, and the figures below are the ones noted while it ran. The checks
that had reported by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and action
   * - lock, design, bench, coverage, mutants, grid, placement, crossings
     - pass
     -
   * - size
     - fail
     - already listed: the top's own logic is above the size bar (runs/synthesis_sizes.rst)
   * - structure
     - fail
     - 45 constant outputs and 85 unread inputs, each a bit that the interface document gives as 0 or ignored. They
       are now listed under ``[[allow]]`` with that reason, and ``--only structure`` passed
   * - equiv, rtl
     - fail
     - both compared the tiles' 48 ``scan_in`` pins, which scan stitching rewires. These are read only with
       ``scan_en`` high, so the functional comparison now holds them at 0, and ``--only equiv`` passed
   * - gatesim
     - fail
     - the final netlist only, test ``reset`` from all ones: ``tri_req_valid`` high in reset at cycle 2. The
       synthesized netlist and the RTL pass the same test. The cause is not found yet
   * - slack, clocks, electrical, routing, antennas, ir, power, drc, lvs
     - not reached
     - the run was cut off. Routing and drc would fail on the trial route's 5,144 violations, and slack on the
       figures above

Own checks on the routed top
----------------------------

``make check-scan-top`` shifted every chain intact (16 chains of 7,626 or 7,627 flops). ``make check-flat-timing``
read both final netlists, the top's SPEF and each tile's SPEF by path, and failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Slow corner
     - Fast corner
   * - worst slack
     - setup -868.5 ps
     - hold -20.8 ps
   * - skew across the hierarchy (100 ps)
     - 202.3 ps (tile registers 792 to 931 ps, top registers 808 to 995 ps)
     - 121.0 ps
   * - worst paths
     - ``scan_out*`` from the chains' last lockup latches in functional mode, then the fill-queue paths at -344 ps
     - tile ``msg_data`` outputs into the row's ``buffer_q`` registers

The scan outputs carry the SDC's functional output delay of 400 ps, and a negative-level lockup latch at the end of
a chain launches on the falling edge, so that path cannot meet 1 ns in functional mode. It needs either a
functional-mode constraint with its proof or chains that end on a flop, and neither is in this pass. Skew across the
hierarchy is twice the limit at SS, and most of it is the top's own: its registers spread over 187 ps after
routing, against 117 ps after the tree, while the tiles' registers stay within 139 ps.
The idle-power run on the routed databases was cut off with the machine, so the routed idle ratio is not measured.
