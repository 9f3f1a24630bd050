Top, second pass through the clock tree
=======================================

The top of commit de35feb (RTL f1d33eb) was built from its RTL on a fresh machine with ``make THREADS=4 top-cts``,
on the tile's timing views of the tile's clock-tree database (``TILE_VIEW_SOURCE=4_1_cts``), because the routed
tile was not ready when the top was placed. Global route then ran with ``make THREADS=4 -o build/rtu_top/4_1_cts.odb
top-route-global``, so that views written meanwhile did not start the top again from placement. It stopped with
overflow after two hours, so the top did not reach detailed routing, GDS or a sign-off run in this pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - global placement (``3_1_global``)
     - -95.5
     - ideal clock
     -
   * - detailed placement (``3_3_place``)
     - +3.7
     - ideal clock
     - 207,481 um2 with macros, 64%
   * - clock tree and repair (``4_1_cts``)
     - -263.3
     - -343.5
     - hold repair stopped at its limit of 9,096 buffers (RSZ-0060)
   * - global route (``5_1_route_global``)
     - not reached
     - not reached
     - stopped with 17 overflows after 50 extra iterations (GRT-0116)

Clock tree
----------

The trunk of five branches was balanced as before (``top_cts_trials.rst``, trial H), and the new step that holds
each register near the mean arrival then ran on the top for the first time. It did not converge::

   registers: 16156 registers, window 40 ps
   registers: round 0, mean slow 978.1 ps, fast 656.5 ps, 4909 late, 4995 early
   registers: round 5, mean slow 1002.7 ps, fast 670.6 ps, 2579 late, 848 early
   registers: from -206.6 to 239.8 ps of the mean, 11270 outside 30 ps
   port registers: round 4, mean slow 1004.8 ps, fast 671.5 ps, 1635 late, 132 early

It added 1,989 delay buffers and moved 2,309 registers up their tree, and 248 and 1,271 more for the port registers.
The failing paths after the tree all follow from this spread. Setup fails on the L1 inputs into the miss and fill
queues and their clock gates (``l1_req_ready`` into a miss-queue gate enable at -263.3 ps, ``l1_fill_valid`` into
the fill-queue head at -177.5 ps), which met at placement with an ideal clock. Hold fails between scan neighbours
whose clocks differ by over 200 ps, such as ``g_row[0].u_row/request_q[4]`` (637.5 ps at FF) into
``g_row[0].u_row/node_far_data_q[389]/SI`` (852.0 ps).

A one-off script, not kept in the repository, traced the clock path of each of the 16,156 registers on a copy of
the tree before repair (``4_0_tree``) at both corners. It split each arrival into trunk wire, delay buffers, branch
tree, clock gate, the tree behind the gate, and balance buffers, and found three causes:

- Wire delay is the same at both corners (slow over fast 1.006), and cell delay is 1.77 times longer at SS. The
  branches were balanced at SS by adding buffers in front of the branches with the shorter trunk wire (283 ps of
  wire to branch 0, 102 ps to branch 3), so they meet at SS and part at FF. The ratio of a register's arrival at SS
  to that at FF runs from 1.37 to 1.63 and follows its wire share almost exactly (correlation -0.99). A register
  delay buffer moves the error along the cell ratio only, so the balancing step cannot remove it.
- The tree is 17 to 35 stages deep (about 1,000 ps at SS), and the depth behind the 113 top clock gates varies. The
  quarters were cut by clock pins, where one gate counts as one pin, so they hold 871 to 7,915 registers, and branch
  3 spans 550 um. Its latest registers (``g_row[0].u_row/node_far_*``, +240 ps) sit 280 um west of their branch root
  behind a gate that drives 444 registers through four more levels.
- The 48 scan lockup latches sit on the tile clock gates, about 315 ps (the tile's insertion delay) ahead of the
  mean, and six rounds of delay buffers could not close that.

Leaf nets play no part: their length, load and slew do not correlate with the error (-0.04).

The next tree needs a trunk with equal wire to every branch root (an H-tree from a tap at the middle of the
registers), branches cut by register count and place so that each has the same depth, a fixed buffer structure
behind every clock gate fed from the level whose arrival plus that depth meets the mean, the lockup latches fed from
the register tree, and the balancing step kept to a final trim of one buffer.

Global route
------------

The first global route ran for two hours, most of it in the 50 extra iterations that remove overflow, and stopped
with 17 overflows::

   M3   4616541  1140982  24.72%   0 / 1 / 1
   M5   3538162   564646  15.96%   0 / 1 / 9
   M6   2394836   701727  29.30%   1 / 0 / 2
   M7   2389108    87831   3.68%   0 / 1 / 5
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lies in a band from x = 118 um to 130 um and y = 123 um to 211 um, where the west end meets the
spine. The nets there are the node words (``node_data``, ``read_word``), the fill words (``fill_data``) and the
clock nets of the node buffer's gated registers. The first top of ``top_route_1`` routed with no overflow in the same
place. Since then the tree and its repair have added 2,237 balance buffers and 9,096 hold buffers. Of those that a
script on ``4_1_cts`` located, 3,602 hold and 325 balance buffers stand in the west end (x below 140 um, a seventh of
the die's width), against 2,799 and 1,559 in the whole middle. The west end holds the fill and miss queues behind the L1
ports and the node buffer's registers. The fix is the
tree above. A tree within 30 ps should need far fewer hold buffers, and the same band can then be judged again at global route.

RTL changes asked for
---------------------

The plan registers every functional input at the port. The paths report after the tree shows three inputs that reach logic before their first register::

   endpoints  slack ps  depth  start -> end
          1    -263.3      7  l1_req_ready -> u_miss_queue/_15439_         (clock gate enable)
        392    -136.6     16  l1_fill_valid -> u_fill_queue/head_data[*]
          1     -62.2      4  sched_out_ready -> u_results/_1118_         (clock gate enable)

These met at placement with an ideal clock, so the tree's spread is what makes them fail now, but they also make
the registers behind them port registers, which the clock check holds to 30 ps of the mean. They are the RTL changes
that this pass asks for: a port register in front of the fill queue, so that a fill enters the queue one cycle later
and each ``l1_fill_*`` bit fans out from one flop, and a registered ``ready`` on the request and result ports, with the
entry that this needs held in the port's output stage. The RTL freeze waits for them.
