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
