Top, third clock tree
=====================

The tree of ``top_route_2`` left the top's registers from -206.6 to +239.8 ps of their mean, with 11,270 of 16,156
outside 30 ps, and its 9,096 hold buffers crowded the west end until global route overflowed. Its diagnosis named
four causes: a trunk balanced at SS alone, whose wire delay does not scale with the corner; gated trees of every
depth behind 113 clock gates; quarters of 871 to 7,915 registers; and the lockup latches on the tile gates. The
tree in ``flow/rtu_top/cts.tcl`` was written again around those causes.

Structure
---------

- The clock pin's wire runs down the east end and along the spine to the middle of the die, repeated about every
  80 um. From there an H-tree runs along the middle of the spine (y = 167.4 um) to eight taps 121.2 um apart, with
  three, two and one repeaters on the arms of its three levels. Every tap sees the same cells and the same lengths
  of wire.
- Each tile's clock gate hangs on the tap nearest its tile's clock pin. Each tap also feeds a root buffer, behind
  which the tree builder builds the tree of the registers between the taps' midpoints.
- Each of the 113 clock gates that synthesis inferred is cloned, one clone for every cluster of at most 16 of its
  registers within 30 um (x and y spans added). The clones are sinks of the tap trees, so every gated register sits
  one gate behind a balanced leaf. An ungated register gets a buffer at its leaf instead.
- The 48 lockup latches move from the tile gates' outputs to the register tree.
- Delay buffers ahead of each tap's root bring its registers to the tiles' registers (tap pin plus the tile view's
  insertion delay). The count is the mean of what the two corners ask for, since both sides are cell delay.
- A clone whose registers are more than 25 ps early on average gets a delay buffer. The register and port-register
  trims of ``port_clock.tcl`` then move what is left.

Scratch runs
------------

The stage was run five times on the top placement of ``top_route_2`` (same RTL, tile views of the routed tile), with
its output in a scratch folder, to the register trim. Figures are over the corners, against the mean arrival of the
top's registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Registers against the mean (ps)
     - Outside 30 ps
   * - 1
     - one clone for each gate on each leaf net, built after the tree
     - not measured: 6,466 clones for 13,620 registers, abandoned
     -
   * - 2
     - clones per cluster of at most 24 registers before the tree; repeated wire from the clock pin
     - -38.9 to +132.4
     - 1,952
   * - 3
     - clusters of at most 16 within 30 um
     - -38.9 to +82.1
     - 1,675
   * - 4
     - as 3, and clones more than 25 ps late moved one tree level up
     - -39.3 to +76.0
     - 3,220
   * - 5
     - as 3, and early clones delayed only
     - -35.2 to +80.6
     - 727

What the runs showed:

- The tree builder treats the clones as macro sinks and builds them a tree of their own next to the registers' tree
  on each tap (``Clock net "clock_tap_5" for macros has 104 sinks``). Both are shallow, and the two met within the
  clone's own delay.
- In run 2 the late registers were those of clusters spread over 80 um or more (63 ps late on average, against
  -10 to +16 ps for clusters within 40 um)::

     u_dispatch/beat_q[233]  +132.2 ps slow  clock_gate_469 ICGx2  16 registers over 122 um

  Clusters are now cut by span as well as by count.
- One level of a tap tree is 40 to 60 ps, so moving a late clone up a level overshoots (run 4).
- After the tap delays, the taps met the tiles' registers within -13.3 to +7.6 ps at SS and -3.9 to +15.7 ps at FF.

The stage then ran on the new placement in the flow (``top_route_3.rst``).
