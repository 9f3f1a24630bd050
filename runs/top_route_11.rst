Top, eleventh pass
==================

This pass takes the top through the changes that the tile's rebuild brought (the subnormal t-max in the ray file and
the scan checks in the views) and those that the tenth pass asked for. The build folder was new, so both levels
started from synthesis.

Changes
-------

- 6ceeb6d: the timing views are written without the flow's setup exceptions at ``scan_en``, ``SI`` and the chains'
  ends, so the tile's Liberty has setup checks at ``scan_in`` and ``scan_en``; the top's flow now also takes the setup
  into the tiles' ``scan_in`` pins as false, as it does into ``SI``.
- 7d25beb: the top's placement stops on an unconstrained endpoint. On the placed top of this pass
  ``check_endpoints`` reports none (``check: no unconstrained endpoint``), with the views of the placed tile and with
  those of the routed tile.
- 8eead22: ``rst_n`` is left out of ``input_fanout_registers``, so the reset pipeline's first stages hang on the main
  roots. After the tree ``rst_n -> u_reset_pipe/stage_q`` reads -11.5 ps on the scratch run below, against -101.6 ps
  at the tenth pass record's trial global route (``top_route_11_trial``) on the early branch (runs/top_route_10.rst).
- 3b3e073: the top's route repair starts again on a pin without access point, as the tile's does
  (runs/tile_route_8.rst).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views
     - Placement
     - Tree
     - Note
   * - ``top_place_11_scratch``
     - placed tile (no tree)
     - +16.8 ps
     - stopped
     - six threads; the port hold rounds found 877 registers short by up to 494.8 ps against a view with no clock
       latency, so the tree was stopped
   * - ``top_route_11_scratch``
     - routed tile before its clock fix (62 router violations left, hand-written keys)
     - -18.0 ps (``fill_pop -> u_fill_queue/head_index``)
     - -79.1 / +4.6 ps
     - six threads, a scratch folder; global route below
   * - ``top_route_11a``
     - routed tile of ``tile_route_8`` before its clock fix
     - +13.6 ps, 65% utilization
     - -52.7 / +4.8 ps, TNS -358.7 ps
     - eight threads, the build of main; stopped in its global route when the tile's route repair changed
   * - ``top_route_11b``
     - routed tile of ``tile_route_8b``, with the clock fix
     - +36.3 ps
     - -26.8 / +4.6 ps, TNS -146.4 ps
     - eight threads, the build of record at 7857b34 (the flow of main's head); global route -5.8 / +5.0 ps after
       its repair, no overflow

After the tree of ``top_route_11a`` the worst paths are ``l1_req_ready`` into the miss queue's request registers
(-52.7 ps on three ``l1_req_tag`` bits, -48.6 ps on five ``l1_req_addr`` bits, depth 7) and the reset pipeline into
the miss queue's ``skid_valid_q`` (-27.5 ps). The port hold rounds found 739, 543, 1 and 0 registers short, and the
tiles' registers stand at 805.5 ps at SS and 503.6 ps at FF.

The scratch run's global route converged with no overflow and read -86.7 ps and hold -21.1 ps before its repair,
against -177.5 ps in the tenth pass and -101.6 ps in its trial. Each root was trimmed on the routed clock in two
rounds (462 and 391 branch delay buffers), and the port budgets count from a register at 752.8 ps at SS, on the mean
of 752.7 ps.

The stage's setup repair then ran to its end without a stall: 176 moves took it to -48.5 ps in about 25 minutes,
and it stopped with two endpoints left (``RSZ-0062``), having resized 105 cells (81 of them to a faster Vt), removed
five buffers, added four and cloned one. ``repair_design`` before it added 823 buffers on 786 nets for 813 slew
misses. The port hold rounds then left no register short, and the stage, 83 minutes in all at six threads, ends at:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack
     - Group
   * - 2
     - -30.1 ps
     - ``u_bank_arbiter/access_node -> u_node_buffer`` SRAM inputs, depth 11
   * - 2
     - -25.0 ps
     - ``rst_n -> u_reset_pipe/stage_q``, depth 4, on the main root now
   * - 1
     - -10.3 ps
     - ``u_fill_queue/u_queue.read_q -> head_data``, depth 13

Hold is +5.0 ps at FF, and the route has no overflow (M7 3.5% used). Before the repair the list was led by the rows'
``request_valid_q`` into ``access_node`` (-86.7 ps, 22 endpoints) and ``l1_req_ready`` into the request registers
(-80.3 ps). This is the first global route of the top whose repair finished since the ninth pass, and it is within
the -50 ps that closure asks before a detailed route; it rests on the tile's views from before the tile's clock fix,
so it is not a build of record.

The build of record
-------------------

``top_route_11b`` runs on the views of the tile with the clock fix, at eight threads in the build folder of main.
Its placement meets with +36.3 ps, and after its tree it reads -26.8 ps with TNS -146.4 ps and hold +4.6 ps, the
best tree of any pass: what is left is ``l1_req_ready`` into the miss queue's request registers (-26.8 ps on five
``l1_req_addr`` bits and -22.9 ps on three ``l1_req_tag`` bits, depth 7). The port hold rounds found 751, 498, 11
and 0 registers short, and the tiles' registers stand at 805.6 ps at SS and 503.7 ps at FF.

.. image:: rtu_top_place_11.png

Its global route converged with no overflow after 32 extra iterations (M7 3.4% used) and read -147.7 ps and hold
-48.9 ps before its repair, led this time by ``u_bank_arbiter/access_fill`` into the rows' ``request_valid_q``,
``request_read_q`` and ``tile_req_credit`` (depth 16 and 17, 39 endpoints) and into four row clock gates. The setup
repair ran to its end in 184 moves and met (+0.026 ps, no violating endpoint), and after the port hold round and the
incremental route of the changed cells the stage ends at -5.8 ps and hold +5.0 ps at FF, 76 minutes after it
started:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack
     - Group
   * - 1
     - -5.8 ps
     - ``u_fill_queue/u_queue.read_q -> head_node``, depth 13
   * - 1
     - -2.7 ps
     - ``u_reset_pipe/stage_q -> u_fill_queue/port_valid_q``, depth 10

That is timing nearly met with no overflow, which the closure asks before the detailed route. The route was not
started in this stop.

Open
----

- The build of record's detailed route, route repair, final stage, GDS and views, then the top's
  sign-off; every top row of ``signoff/pending`` stays open with the figures above.
- ``rst_n`` into the reset pipeline missed by 25.0 ps at the scratch global route on the main root; the build of
  record's global route no longer lists it.
- The block's own Liberty, and the top's shift-mode run on the paths into the tiles' ``scan_in`` pins, wait for the
  routed top.
