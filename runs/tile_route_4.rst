Tile, rebuilt from a clean checkout
===================================

The machine of the last pass was replaced, and its build went with it. The tile of commit 902b6f5 (RTL and tile
flow as in ``tile_route_3``) was built again from its RTL with ``make THREADS=6 tile-route-global`` and routed with
``make THREADS=12 ROUTE_ITERATIONS=5 tile-gds tile-views``, twelve threads in place of eight.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tile_route_3``
     - This build
   * - detailed placement, setup and hold (ps)
     - +44.4, +0.3
     - +44.4, +0.3
   * - clock tree
     - +0.2, +4.6
     - +0.2, +4.6
   * - global route after repair
     - +18.7, +7.9
     - +18.7, +7.9
   * - router passes, violations after each
     - 23,289, 4,326, 3,290, 69, 2, 2
     - 23,289, 4,326, 3,290, 177, 69, 2 (123 minutes at twelve threads)

Placement, the tree and global route repeated to the tenth of a picosecond. The router's first three passes repeated
too, and from the fourth the thread count showed: it took one pass more to come down to the same two violations, on
the same nets (``net5633`` and ``net6837``).

Route repair
------------

The route repair stage ran for the first time. It took the wires off the two nets of the router's report and routed
them again from incremental guides, and the router stopped about ten minutes in, on a pin of a net that it had not
touched::

   repair: 2 nets to route again: net5633 net6837
   [ERROR DRT-1231] Pin msg_queue.storage\[1313\]$_DFFE_PP_/D does not have access point

A second attempt in the same session, with that net's wires taken off as well, did not route three nets: the router
started over on the whole tile from its guides (``Completing 60% with 8937 violations``, the figures of the first
pass of the full route) and was stopped. The stage now warns and keeps the six-pass route as it was, so the tile's two
violations stay open.

Two more trials ran on this build and were not kept. Taking off every signal net of the cells within 3 um of the two
violations as well (593 nets) stopped on the same pin: it lies at (91.5, 96.9) um, about 40 um from the violations, on
``msg_queue.bank_entry[41]``, a net that no trial touched. Running each attempt in a session of its own, with that net
added to the list after the first attempt stopped, got past the pin, but the router's first pass then left 687
violations and its second 678, at about 30 minutes a pass on seven threads, so it was stopped. Rerouting three nets
should not leave hundreds of violations, and why the second attempt disturbs so much of the tile is not known yet.

A build of the top started at this point without the tile's pass count, which then was one variable for both levels.
The tile's route key no longer matched, and make started routing the tile again, which overwrote the route's log
before it was stopped; the route's key was written back from its inputs. Each level now has its own count.

Sign-off
--------

``signoff run signoff/rtu_tile.toml -j 6 --record`` on this build (46 minutes beside the top's placement) gave
``SIGNOFF OPEN rtu_tile``: 25 checks pass, and routing is open on the two listed violations. The recorded figures
equal those of ``tile_route_3`` in every digit that ``runs/signoff.csv`` keeps (setup +5.3 ps at SS, hold +1.9 ps at
FF, 2.25 mW on the workload, 20 figures), so the clean rebuild gives the same tile. The bench's changes of this pass
(reset counting and ``scan_out``) leave the tile's gatesim, bench, coverage and mutants passing.
