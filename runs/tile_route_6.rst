Tile, rebuild with the M5 offset of 0.297 um
============================================

The tile was rebuilt from a clean build folder at 7a29552 with eight threads, with the grid's M5 offset of 0.297 um
that centres the ground strap's M3 via pads on a track (runs/tile_route_5.rst). Placement, the tree and the global
route repeat the scratch run of that record: the global route ends with no overflow at -45.5 ps of setup before
repair and +20.6 ps of setup and +7.8 ps of hold after it.

Detailed route
--------------

The router ran six passes in 50.8 minutes at eight threads, with 21.6 GB at its peak:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``tile_route_4``
     - 23,289
     - 4,326
     - 3,290
     - 177
     - 69
     - 2
   * - this build
     - 23,255
     - 3,953
     - 2,879
     - 252
     - 91
     - 1

Neither of the two M3 spacing violations against VSS is left. The one violation left is a short of 6 nm against VDD
on M3, under the north pins:

.. code-block:: text

   violation type: Short
           srcs: net:box_tester/g_difference\[2\].difference/_0855_ net:VDD
           bbox = (28.5240, 119.0530) - (28.5300, 119.0870) on Layer M3

The power strap's M3 pads stand 12 nm off their track and leave the next track east of them unusable, as
tile_route_5 found, and the router put one wire on such a track in its last pass. The route repair stage took that
one net's wires out and routed it again, and its router ended with no violation (689, 688, 688, 18, 4, 4 and 0
after its passes, over the windows around the net). This is the first tile route with no router violation. The VDD
pads' offset is still there, so another build can meet the same short, and the route repair is what clears it.

The final stage reports +48.9 ps of setup and -4.1 ps of hold on placement estimates. Sign-off times the tile on
its extracted parasitics.

Sign-off
--------

``signoff run signoff/rtu_tile.toml -j 4`` on this build (``signoff_tile_5``, 31.5 minutes) gave
``SIGNOFF FAIL`` with 27 groups passing, and routing failing on its pending row alone:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 857 s
   SIGNOFF FAIL rtu_tile (not signed off): 27 passed; failed: routing; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The routing check found 0 rule violations, 0 shorts and 0 open nets of 67,114, and said that nothing fails under the
pending row ``rtu_tile:routing``, so the row was removed. ``signoff run --only lock,routing`` was started again on the
same build after that, as ``signoff_tile_5_routing``, and passed (``PASS  routing      6 of 6 items passed, 297 s``). The full run has not been
repeated with the row removed, so the tile's ``SIGNOFF PASS`` rests on these two runs of one build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_tile_4``
     - ``signoff_tile_5``
   * - router violations in the sign-off routing check
     - 2
     - 0
   * - setup at SS, hold at FF (extracted, 5% OCV)
     - +5.3 ps, +1.9 ps
     - +15.2 ps, +2.5 ps
   * - port skew, clock skew, clock slew
     - 17.7 ps of 50
     - 16.5 ps of 50, 57.6 ps, 34.6 ps
   * - clock insertion at SS, TT and FF
     - not recorded here
     - 286.8, 210.1 and 166.9 ps
   * - placed cells, cell area, utilization
     - 67,279, 9,189 um2, 63.2%
     - 67,262, 9,188 um2, 63.2%
   * - static drop, power on the workload
     - 0.050%, 2.25 mW
     - 0.050% (0.347 mV), 2.25 mW

``runs/signoff.csv`` holds this run's recorded figures. The tile's timing views were written from this build, each
corner in a session of its own, and the top's eighth pass is built on them.

Rebuild and full sign-off run
-----------------------------

The machine was replaced before the full run could be repeated, so the tile was built again from a clean checkout of
860d16f with ``make THREADS=8 tile-gds tile-views`` (``tile_route_7``, 122 minutes). The only input that changed is
the timing-view script, which now skips a driver pin on no net without looking it up (its log had 769 warnings). The
earlier views were lost with the machine, so the two sets were not compared. Every flow figure came out as above: global route -45.5 ps before repair and +20.6 ps after it, router passes 23,255, 3,953, 2,879, 252, 91
and 1 in 58 minutes at eight threads (peak 20.9 GB), and the route repair cleared the one short in 40 minutes. The
repair's router works over the whole tile again from the guides (689 violations after its first pass, then 688, 18,
4, 4 and 0), which is why it takes that long for one net.

``signoff run signoff/rtu_tile.toml -j 4`` on that build (``signoff_tile_6``, 31 minutes) passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 766 s
   PASS  slack        30 of 30 items passed, 767 s
   PASS  clocks       10 of 10 items passed, 1289 s
   PASS  ir           2 of 2 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 1659 s
   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal ``signoff_tile_5`` in every digit kept above, and its ``record`` check found them within 2% of
``runs/signoff.csv``. The project's own checks on this build passed too: ``make check-scan-tile`` (four chains of
2,193 flops intact), ``check-scan-enable-tile`` (8,772 of 8,772 scan flops and 55 clock gates) and
``check-xprop-tile``. The views of this build give the tile's clock pin an insertion delay of 288.2 ps at SS, 214.6 ps
at TT and 174.6 ps at FF (rising ``max_clock_tree_path``).
