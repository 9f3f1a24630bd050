Tile, second placement
======================

The second full run of ``rtu_tile`` (``make tile-place``, four threads, 13.8 minutes from synthesis) used the RTL as it
stood after its owners had re-pipelined the refine cull (``ray_stack.beyond`` now holds the cull's compare results),
and synthesis with the control modules merged (``tile_synth_flatten.rst``). Timing is at the slow corner with the flow's
constraints, 5% OCV, 30 ps of setup uncertainty, scan flops and clock gates in place, and an ideal clock.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack (ps)
     - TNS (ps)
     - SLVT
   * - global placement
     - +23.2
     - 0
     - 12,770 of 57,111 (22.4%)
   * - repair
     - +23.2
     - 0
     - 
   * - detailed placement
     - +18.3
     - 0
     - 12,770 of 57,111 (22.4%)

Synthesis gave 58,790 cells with 8,772 flip-flops and 55 clock gates, 8,259 um2 with scan flops, so the floorplan is
unchanged (120.96 um core, 123.12 um die). After placement the tile holds 57,111 cells in 8,181 um2, 55.9% of the
core. Hold reads -0.2 ps with the ideal clock and is not judged before the clock tree.

The worst path is still the refine cull, now 18 gates deep:

::

   tile_ctrl.refine_slot[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      100.6
   _20156_/Y (OR4x1_ASAP7_75t_SL)                                 219.7
   place4546/Y (BUFx3_ASAP7_75t_L)   fanout 31                    698.4
   _35237_/Y (AND2x2_ASAP7_75t_SL)                                923.5
   ray_stack.valid[21]$_SDFF_PP0_/D   required 941.8, slack 18.3 (MET)

Checks on this database:

- ``make check-tile``: every item passes (utilization 55.9%, SLVT 22.4%, pins on the north edge on M3 and M5, supply
  pins on M6, four chains of 2,193 flops from ``scan_in`` to ``scan_out``, no flop without scan).
- ``signoff run signoff/rtu_tile.toml --early build/rtu_tile/3_3_place.odb --out build/flow_early_tile``: SIGNOFF
  PARTIAL, with lock, placement (taps), exceptions, constrained and sdc passed over 35,478 timed endpoints.

The clock tree, routing and hold repair are not run yet. The 18 ps of margin at placement must cover the tree's skew,
which the clock-tree stage will show.
