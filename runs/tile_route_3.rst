Tile, third pass through routing
================================

The tile of commit 4bb8311 (RTL frozen there) was built from its RTL with ``make THREADS=6 ROUTE_ITERATIONS=3
tile-route-global`` and routed with ``make THREADS=8 ROUTE_ITERATIONS=5 tile-route``, a trial route of six router
passes. Against ``tile_route_2`` it has three changes:

- A partial placement blockage holds the top 17 um of the tile, under the north-edge pins, to 60% density during
  global placement, and is removed before legalisation. In a scratch placement it took the cells in the band where the
  first route's violations gathered (x 0 to 80 um, y 100 um to the edge) from 60% to 45% of the area. The global
  placer raised its uniform density from 0.73 to 0.77 to make up the area.
- Global-route repair keeps 20 ps of setup in hand, since the last route lost 19 ps after it.
- The tile's assertions hold only after its first reset (RTL, no change to the synthesized logic). Synthesis still
  came out different: 59,405 cells against 58,545, 8,356 um2 with scan flops against 8,273, so every stage after it
  differs. The floorplan is the same (123.12 um square).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - global placement
     - +42.8
     - +0.2
     - ideal clock
   * - detailed placement
     - +44.4
     - +0.3
     - 8,359 um2, 57%
   * - clock tree
     - +0.2
     - +4.6
     - registers -29.7 to +22.6 ps of the mean, port registers -13.8 to +16.5 ps; 9,215 um2, 63%
   * - global route, before repair
     - -45.5
     - -0.7
     - no overflow; M2 49.2%, M3 48.7%, M4 21.7%, M5 11.7%, M6 1.3%
   * - global route, after repair
     - +18.7
     - +7.9
     - 9,242 um2

Detailed route, violations after each router pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - ``tile_route_2``
     - This pass
   * - 0
     - 28,614
     - 23,289
   * - 1
     - 9,437
     - 4,326
   * - 2
     - 8,771
     - 3,290
   * - 3
     - 7,739 at 30%, stopped
     - 69
   * - 4
     - 
     - 2
   * - 5
     - 
     - 2 (the route ended after its fifth pass, 147 minutes at eight threads, 21.5 GB)

The two that are left are M3 spacing against VSS under the north edge::

   violation type: Metal Spacing
       srcs: net:net5633 net:VSS
       bbox = (55.4250, 118.7830) - (55.4400, 118.7840) on Layer M3

The band's density was the cause of the first route's failure to converge: with it at 60% in global placement the
router cleared the tile in five passes. A route repair stage (``5_3_route_repair``) now routes the nets that the
router's report names again, from incremental guides.

Sign-off
--------

``signoff run signoff/rtu_tile.toml -j 6 --record`` on the final database of the six-pass route (commit 3464332,
54 minutes) gave ``SIGNOFF FAIL`` with every check passing except routing (the two violations, listed in
``signoff/pending``); slack, rtl, gatesim, drc and lvs failed only because their pending rows had nothing left to
hold, and those rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - ``tile_signoff_1`` (8843292)
     - This pass
   * - slack
     - setup -29.4 ps at SS, hold +1.6 ps at FF
     - setup +5.3 ps at SS, hold +1.9 ps at FF
   * - rtl
     - 96 of 8,559 registers differ, 206 unpaired
     - every register proved (flops keep their synthesis names)
   * - gatesim
     - stops on an RTL assertion from all ones
     - passes
   * - mutants
     - 50% and 80%
     - 96.7% and 95%
   * - routing
     - 9,006 markers
     - 2
   * - drc
     - 558 beyond a stock block's
     - none beyond a stock block's
   * - lvs
     - 379 shorts
     - passes
   * - power, ir
     - 2.31 mW, 0.048%
     - 2.25 mW, 0.050% (0.35 mV)

The final database, netlist and SPEF gave a timing view with every loaded driver annotated (sta), and an insertion
delay of 289 ps slow and 176 ps fast. The scan chains shift intact (4 x 2,193 flops, ``make check-scan-tile``), SLVT is
21.1% of the cells, and utilization is 52.7% at the floorplan, 56.8% placed and 62.8% final.
