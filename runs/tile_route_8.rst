Tile, rebuilt with the subnormal t-max and the scan checks in its views
======================================================================

The tile was laid out again from synthesis at eight threads in a new build folder, for two changes: the ray file
stores a dispatched subnormal t-max as the zero of its sign (f4ed4c5), and the timing views keep the setup checks at
``scan_en`` and ``scan_in`` that the flow's exceptions used to drop (6ceeb6d, 4b00502). The constraint file is part
of every stage's key, so the second change rebuilt the layout as well. The build ran from a worktree at 6ceeb6d up to
the detailed route and at 3676270 from the route repair on; the two differ only in the route repair script.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tile_route_7``
     - this build
   * - placement
     - +44.4 ps
     - +24.3 ps (hold +0.3 ps)
   * - tree
     - +0.2 / +4.6 ps
     - +2.2 / +3.6 ps
   * - global route, before its repair
     - -45.5 ps
     - -71.4 ps (``tile_ctrl.refine_slot -> ray_stack.entry_dist``, 320 endpoints)
   * - global route
     - +20.6 / +7.8 ps, no overflow
     - +10.8 / +7.7 ps, no overflow
   * - router passes 0 to 5
     - 23,255, 3,953, 2,879, 252, 91, 1
     - 22,615, 3,765, 2,726, 266, 133, 62 (56.9 min, 21.4 GB at its peak)
   * - route repair
     - 0 violations
     - 0 violations, on its second start (41.5 min)
   * - final, placement estimates
     - +48.9 / -4.1 ps
     - +36.5 / -6.3 ps, 63% utilization

Route repair
------------

The route repair takes the nets that the router's last report names (27 here), destroys their wires and routes them
again. Its first start stopped in the router's third pass on a pin that none of those nets touch:

.. code-block:: text

   [ERROR DRT-1231] Pin node_data_q\[262\]$_DFFE_PP_/SI does not have access point

The stage then kept the detailed route with its 62 violations, and the final stage and the GDS followed from it.
From 3676270 the stage starts again in a new session with the net on each such pin rerouted too
(``REPAIR_ACCESS_PINS``), up to three starts. The second start rerouted 28 nets and its router ended with no
violation (1,096, 794, 783, 46, 26, 26 and 0 after its passes). The top's route repair does the same from 3b3e073.

Views
-----

Each corner's view was written in a session of its own from the routed netlist and its SPEF, and each now has a
``setup_rising`` and a ``hold_rising`` check on ``scan_en`` and on every ``scan_in`` bit (``view rtu_tile_slow.lib:
setup and hold checks on 5 scan inputs``, and the same at TT and FF). Before 6ceeb6d the views had only
``hold_rising`` there. The check that prints that line fails the view's session otherwise; ``make
check-views-selftest`` shows it failing on a two-flop chain written with the old exceptions and on a view that lacks
a port.

Sign-off
--------

``signoff run signoff/rtu_tile.toml -j 4`` on the build before the clock fix (``signoff_tile_7``, 37.8 minutes,
beside a top run) passed 27 groups and failed ``clocks`` on the clock slew alone:

.. code-block:: text

   fail slew/func/TT: 63.031 ps (at most 60), msg_queue.storage[282]$_DFFE_PP_/CLK; 14 of 8772 pins over
   fail slew/shift/TT: 63.031 ps (at most 60), msg_queue.storage[282]$_DFFE_PP_/CLK; 14 of 8772 pins over

Setup is +8.3 ps at SS and hold +1.5 ps at FF in both modes, port skew 14.4 ps, clock skew 81.6 ps, static drop
0.041% and power 2.24 mW. The 14 pins are every load of ``clock_balance_40``, a BUFx2 that the tree stage's
balancing put behind the early registers of one leaf net of the message queue. On the extracted route it gives 93.0
ps of slew at SS and 63.0 ps at TT; the next worst delay buffer reads 51.8 ps at TT. The tenth pass's tile had no
such group (34.6 ps), so the placement decides it, and the tree stage sizes its delay buffers without looking at
their load.

The route repair of aa9545f resizes every delay buffer over 80 ps at SS on placement estimates (88.2 ps here for
``clock_balance_40``, the next 74.0 ps) to BUFx3 before it routes, holds every other cell while the buffer is
legalised, and routes its two nets with the router's. The tree stage itself still sizes the buffers blindly; a
change there would rebuild the tile from its tree, and waits for the next build.

The clock fix
-------------

The route repair of aa9545f ran on the same detailed route (``tile_route_8b``). It resized ``clock_balance_40``
alone (``clock delay buffer clock_balance_40: 88.2 ps of slew at its loads, resized to BUFx3``) and added its two
nets to the 27 of the router's report. Its first start stopped on the same pin as before, and the second rerouted 30
nets and ended with no violation (1,104, 794, 778, 63, 14, 14 and 0).

The restart holds the first session, with its database, while the second runs, and the two together took about 40
GB. With CI running beside them the kernel killed the first session (out of memory) half an hour before the second
finished. The second saved its database with no violation, but make saw the first session's exit and wrote no key.
The stage's key was then written by hand from the stage's inputs, as make would have written it, and the final
stage and the GDS ran on from it. A rebuild from a clean folder runs the stage again and needs the 40 GB once more.

Sign-off of the clock fix
-------------------------

``signoff_tile_8`` on ``tile_route_8b`` (``-j 6``, 29.7 minutes) passed the same 27 groups, and ``clocks`` failed
only on its pending row (``nothing fails under the pending row rtu_tile:clocks: remove the row``). The clock slew is
51.8 ps at TT (``clock_balance_1``'s loads), setup +8.3 ps at SS, hold +1.5 ps at FF, port skew 14.4 ps, clock skew
81.6 ps, static drop 0.041% and power 2.24 mW. With the row removed, ``signoff run --only lock,clocks``
(``signoff_tile_8_clocks``) passed 10 of 10 items, and the full run again (``signoff_tile_9``, ``-j 6``, 24.4 minutes
beside the top's tree stage) gave ``SIGNOFF PASS rtu_tile: 28 passed`` with the same figures.

.. image:: rtu_tile_final_8.png

Open
----

- The route repair's restart keeps its first session alive; the next change to the stage should start the second
  session from make instead, so that one database is held at a time.
- The tree stage sizes its balancing delay buffers without looking at their load; the route repair catches the
  worst of them afterwards.
- ``duplicates --change --base ee10b96`` finds the restart on a pin without access point, and the holding of every
  other cell while new cells are legalised, written twice: in the tile's route repair and in the top's. Folding them
  into one file changes the tile's route repair key, so it waits for the tile's next build.
