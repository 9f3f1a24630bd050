Tile, second pass through routing
=================================

The tile of commit de35feb (tile RTL unchanged since c4b7192) was built from its RTL on a fresh machine with
``make THREADS=6 tile-cts`` and ``tile-route-global``. Two things changed since ``tile_route_1``: each register's
clock is brought near the mean arrival after the tree, and the global router keeps more of M2 and M3 in reserve.
Detailed route did not converge in the time of this pass, so the tile went to GDS from a trial route of two router
passes (``make THREADS=12 ROUTE_ITERATIONS=1 tile-route``, commit ae3218f).

Registers on the mean
---------------------

The sign-off clock check wants the registers on port paths within 30 ps of their mean clock arrival at both
corners. After the tree builder's own tree, 108 registers were more than 30 ps early. The new step gives each group
of early registers on one leaf net a delay buffer and moves late registers up their tree, then measures again::

   registers: round 0, mean slow 305.3 ps, fast 175.6 ps, 0 late, 108 early
   registers: round 1, mean slow 305.6 ps, fast 175.7 ps, 0 late, 14 early
   registers: round 3, mean slow 305.7 ps, fast 175.8 ps, 0 late, 0 early
   registers: from -29.9 to 21.5 ps of the mean, 0 outside 30 ps
   port registers: from -11.5 to 14.8 ps of the mean, 0 outside 30 ps

It took 22 delay buffers and left setup and hold after repair where they were in ``tile_route_1`` (+1.3 ps and
+4.7 ps). The tree builder's ``-balance_levels`` was tried first and gave the same arrivals to the picosecond.

Global route
------------

M2 now keeps 30% and M3 25% of their tracks in reserve, against 15% and 10% before, and M4 to M6 keep 10%. Global
route has no overflow, and the longer wires moved up:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, ``tile_route_1``
     - Usage, this run
   * - M2
     - 44.9%
     - 50.7%
   * - M3
     - 43.5%
     - 48.5%
   * - M4
     - 21.0%
     - 24.8%
   * - M5
     - 9.9%
     - 13.9%
   * - M6
     - 4.6%
     - 6.2%

Demand on M2 and M3 fell from 186,697 and 267,605 to 170,549 and 253,938 tracks, but their capacity fell more, so
their usage rose. Setup at SS was -79.3 ps before repair and -10.1 ps after it (TNS -16.7 ps), with hold at +6.2 ps at FF,
against +0.1 ps and +7.4 ps in ``tile_route_1``.

Detailed route
--------------

The full route (``make THREADS=8 tile-route``) was stopped after two hours in its fourth pass, because each pass
took about 35 minutes and removed few violations::

   pass 0   28,614 violations
   pass 1    9,437
   pass 2    8,771
   pass 3    7,739 at 30% of the pass

The trial route of two passes ended with the same 9,437 violations as the full route's pass 1, in 56 minutes with 12
threads and 22.9 GB at its peak::

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl        0      0      0      0    306      0    264      0     61      0
   EOL              0    368      0    210      0    269      0     93      0     19
   Metal Spacing   32    156      0    818      0    213      0     94      0     20
   Recheck          6    182      0    117      0     16      0      1      0      0
   Short            0    482     40    481     18    473     15    203     12     42
   eolKeepOut       0   1839      0    688      0   1299      0    498      0    102

A count of the violations in the router's report by 20 um squares of the tile shows where they are. Over half of
them (4,872 of 9,437) lie in a band from x = 20 um to 60 um and y = 100 um to 120 um, just below the north edge.
The tile's 612 ``cmd_`` and ``node_`` pins land on that edge between x = 0 and 80 um, and the ``msg_`` and ``req_``
pins between 80 and 120 um. Most nets in the band are the tile's own top-level nets, the rest the box tester's
inputs.

.. list-table::
   :header-rows: 1

   * - y, x (um)
     - 0-20
     - 20-40
     - 40-60
     - 60-80
     - 80-100
     - 100-120
     - 120-123
   * - 120-123
     - 99
     - 122
     - 109
     - 64
     - 17
     - 1
     - 0
   * - 100-120
     - 535
     - 1,663
     - 3,209
     - 619
     - 182
     - 60
     - 10
   * - 80-100
     - 75
     - 40
     - 76
     - 175
     - 185
     - 95
     - 12
   * - 0-80
     - 179
     - 213
     - 255
     - 393
     - 436
     - 586
     - 27

Global route saw no overflow there, because its gcells average the pin-access crowding out. The next pass needs
this band opened: the ``cmd_`` and ``node_`` pins spread over more of the edge, and a partial placement blockage or
cell padding in the band below them. The result is judged by the first
router pass, whose violations must fall well below 28,614 before a full route is worth its time.

Final and GDS
-------------

The final stage first stopped in ``filler_placement`` (``DPL-0050 No fillers found for RVTN``), since each gap takes
the implant of the cells beside it, and it now offers the fillers of all three Vts. Its own timing report reads the
SPEF with the names split at each ``/``, so over a thousand nets stay without parasitics there (STA-1650) and its
figures (setup -13.2 ps, hold -12.3 ps) are not used. The sign-off run extracts and reads its own parasitics, with
every loaded net annotated, and its figures are in ``tile_signoff_1``. The tile's views (``make tile-views``) read
the same SPEF, so their arcs also rest on partial parasitics (STA-1648 in their logs), and the top must not be
built on them until the flow writes its SPEF so that its own reader takes the names whole.

.. image:: rtu_tile_final.png

The routed tile, from the final stage's picture. The pins stand along the north edge, at the top of the picture,
and the dense vertical wires leave the ``cmd_`` and ``node_`` pins southward over most of the tile's height.
