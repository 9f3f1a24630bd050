Tile, first placement
=====================

The first full run of ``rtu_tile`` went from synthesis to detailed placement with the scripts in ``flow/rtu_tile``
(``make tile-place``, four threads). Synthesis ran on the RTL as it stood at that time, at four slots. Timing is at the
slow corner with the flow's constraints (``scan_en`` free, its setup not timed), 5% OCV, 30 ps of setup uncertainty,
scan flops and the synthesized clock gates in place, and an ideal clock.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - global placement, before repair
     - -287.2
     - -172,901
     - 1,372
   * - after ``repair_design`` and ``repair_timing``
     - -118.4
     - -31,984
     - not counted
   * - detailed placement
     - -121.3
     - -36,660
     - 1,055

The tile has 60,962 placed cells (8,605 scan flops, 54 clock gates) in 8,526 um2, 58.3% of its 120.96 um core. Hold
reads -0.1 ps with the ideal clock and is not judged before the clock tree. ``repair_timing`` stopped with

::

   [WARNING RSZ-0062] Unable to repair all setup violations.

Repair swaps many cells to SLVT. The step before detailed placement that puts cells with at least 80 ps of slack back
on LVT reported 2,620 swaps, but it asked for a cell name with the wrong suffix (``_S`` for ``_L``) and changed
nothing:

::

   vt: 17250 of 60962 cells are SLVT, 2620 over 24%
   vt: 2620 SLVT cells swapped to LVT

The floorplan and scan check caught it on the placed database (``FAIL slvt_share: 17250 of 60962 cells are SLVT
(28.3%, at most 25%)``). ``flow/common/vt.tcl`` now builds the LVT name correctly and counts the SLVT cells that remain,
and the next run (``tile_synth_flatten.rst``) ends at 24%. The WNS change from repair to detailed placement (3 ps) is
legalization alone.

Apart from the SLVT share, the floorplan and scan check passes on this database (four chains of 2,151 and 2,152 flops,
every pin on the north edge on M3 and M5, supply pins on M6), and so does the early sign-off run (``signoff run
--early``: SIGNOFF PARTIAL, with lock, placement, sdc, constrained and exceptions passed).

Failing paths
-------------

``3_3_place.paths.rpt`` groups the failing endpoints by start and end register. Every failing path lies in the push,
cull and stack control. The box tester itself meets timing (its worst path, from ``node_data_q`` into the FP32
difference, has 1 ps to spare before repair).

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
     - Logic depth
   * - ``tile_ctrl/refine_slot``
     - ``tile_ctrl/spill_count``
     - 12
     - -121.3
     - 35
   * - ``box_tester/out_slot``
     - ``tile_ctrl/spill_count``
     - 4
     - -119.8
     - 37
   * - ``tile_ctrl/refine_slot``
     - ``tile_ctrl/continued``
     - 4
     - -117.5
     - 34
   * - ``box_tester/out_slot``
     - ``tile_ctrl/build_count``
     - 2
     - -89.0
     - 37
   * - ``tile_ctrl/refine_valid``
     - ``ray_stack/valid``
     - 19
     - -62.6
     - 39
   * - ``box_tester/out_slot``
     - ``ray_stack/node``
     - 436
     - -60.9
     - 32
   * - ``box_tester/out_slot``
     - ``ray_stack/entry_dist``
     - 232
     - -56.9
     - 32
   * - ``tile_ctrl/refine_slot``
     - ``ray_stack/node``
     - 140
     - -51.1
     - 31
   * - ``tile_ctrl/refine_slot``
     - ``ray_stack/entry_dist``
     - 152
     - -44.0
     - 31

The worst path runs in one cycle from the refine's slot register through the slot decode in ``tile_ctrl``, the six
t-max compares of the refine cull (``ray_stack/g_cull[*].compare``), the stack's new valid mask and depth, and back
into ``tile_ctrl`` to update the spill count:

::

   tile_ctrl/refine_slot[0]$_DFF_P_/QN (SDFHx1)          67.0
   tile_ctrl/_6023_/Y (AND3x4)                           160.1
   ray_stack/_8374_/Y (AO221x2)                          275.2
   ray_stack/g_cull[2].compare/_173_/Y (OA22x2)          503.1
   ray_stack/_4915_/Y (OR4x2)                            622.6
   ray_stack/_9231_/Y (AND2x4)                           874.2
   tile_ctrl/_5813_/Y (NAND2x2)                         1023.4
   tile_ctrl/spill_count[5]$_SDFFE_PP0P_/D              1063.1   required 941.8, slack -121.3

The second group is the push (pipeline cycle 11): the tester's output slot selects the ray's t-max from the register
file, the push cull compares each sorted child with it, and the result is written into the stack's node and distance
registers in the same cycle.

What this asks of the RTL (for its owners; the flow does not change the RTL):

- The refine cull and the spill count: the count update waits for the cull's valid mask. Registering the spill,
  continuation and build bookkeeping one cycle after the cull, or deriving it from the mask before the cull with a
  correction, takes the count off the loop. The one-cycle refine loop itself (cull before the next edge) stays.
- The push: the slot of the node in the tester is known from cycle 4, so the ray's t-max for the push cull can be read
  and registered a cycle ahead, with the refine forwarding applied to that register, leaving only the compare in the
  push cycle.

Open: the tile is 2.4 times the planned cell area (8,383 um2 with scan flops against about 3,500), which makes the
tile 123.12 um square and the top about 970 by 335 um. The clock tree, routing and hold are not run yet.
