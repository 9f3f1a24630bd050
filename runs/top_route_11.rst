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

Detailed route
--------------

The build of record's detailed route (12 threads) left 40,384, 5,720, 3,726, 148 and 0 violations after its five
passes, in 29 minutes with a peak of 14.2 GB: the first route of the top to end clean within the passes that the
flow allows.

Route repair
------------

On the extracted route the repair stage read -61.0 ps at SS and -5.2 ps at FF, with 899 slew and 17 capacitance
misses. It trimmed the roots and early branches once more (605 tap buffers changed), buffered 452 nets (188 buffers),
put 1,307 delay cells on short hold pins and met setup on its estimates, then routed 4,142 nets again (21,300 router
violations down to 0 in six passes), 28 minutes in all. Extracted again, though, it read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS
     - -61.0 ps
     - -39.9 ps (36 endpoints, ``buffer_count_q -> message_q`` in row 0)
   * - hold WNS at FF
     - -5.2 ps
     - -15.3 ps (238 endpoints, scan paths inside the rows)
   * - slew misses
     - 899
     - 362, the worst 1.2 ns

The rows' clock had moved under the repair. The setup path above launches at 783.7 ps on tap 4 and captures at
680.7 ps on tap 5, and the hold paths have 76 ps between two scan neighbours of one row. The branch delay buffers
that the repair added sit on long wires once legalised (one delay buffer takes 47.9 ps at SS on 0.6 fF of load, and
a cell moved 53.9 um in legalisation), and the repair had judged them on estimates. The 1.2 ns slew was the tie
cell that gives the unused slot bit to 116 pins along 274 um of the west end (``row_slot[2]``).

Two changes followed (5f2c89b): tie nets wider than 50 um get a tie cell per load cell (6 added), and a route ECO
stage (``5_4_route_eco``) runs the repair once more on its own routed result with the clock left alone. The repair
stage was run again with the tie change and ended at -38.9 ps, -15.3 ps, 246 hold endpoints and 365 slew misses, the
tie net's gone.

Route ECO
---------

The ECO (12 threads, 23 minutes) added 1,006 delay cells (968, 34 and 4 pins short in its three rounds), resized 17
cells for setup and routed 1,935 nets again (4,111 router violations down to 1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS
     - -38.9 ps (38 endpoints)
     - -2.3 ps (1 endpoint, ``access_node`` into a node buffer SRAM)
   * - hold WNS at FF
     - -15.3 ps (246 endpoints)
     - -9.1 ps (5 endpoints)
   * - slew misses
     - 365
     - 357
   * - router violations
     - 0
     - 1 (M2 spacing at the edge of tile 6)

The slew misses are on long spine nets, such as a BUFx4f driving 83.2 fF along 277 um, or a BUFx16f whose three
loads 138 um away see 397 ps. The resizer buffers a net by its Steiner estimate, and these nets carry 1.7 to 1.8
times the estimated capacitance once routed, so ``repair_design`` found 344 misses and buffered 13 nets.

A slew round on top of the ECO (ef4aed9, ``5_5_route_slew``) scaled the resizer's wire estimate by 1.75 for
``repair_design`` alone. It put 318 buffers on 331 nets, after which the setup repair read -265.5 ps on 140 inputs of
the tiles' node buses and stopped in its incremental global route (``GRT-0703``, no segment connects to the pin
position). It was taken out again (54fa0ac), so the final stage reads the route ECO, and the slew misses stay open.
The likelier cure is a repeater plan for the long spine nets at placement, where the estimate and the route agree
better, and that needs a new build.

Final stage and views
---------------------

The first final stage, on the repair's first result, stopped on 2,556 unconnected supply pins (``FLW-0013``):
``global_connect`` skips cells marked do not touch (``ODB-0383``), which the port hold buffers are from the global
route on. The top's final stage frees them before fill (2752aec). The top's view at TT then stopped in the database
session, which reads the slow and fast corners only; a routed top's Liberty is written by the timer, so that session
now skips TT (dacfde3). The block's Liberty at SS, TT and FF carries setup and hold checks on its 17
scan inputs (``view rtu_top_slow.lib: setup and hold checks on 17 scan inputs``).

.. image:: rtu_top_final.png

Sign-off
--------

``signoff_top_7`` runs ``signoff run signoff/rtu_top.toml`` at ten jobs on this build (54fa0ac). The checks of
function, structure and layout pass as before (size, structure, design, bench, coverage, crossings, equiv, rtl,
gatesim 24 of 24, mutants, placement, grid, power, sdc, parasitics, corners, exceptions, constrained, macros,
levels, goals), and two rows of ``signoff/pending``
now pass, so they fail only through their rows and are removed:

- drc: nothing fails on the 660 of 3,298 windows that the deck ran; the fifth pass failed 11 of 14 items.
- ir: static drop 1.25% on VDD and 1.05% on VSS against the top's 1.5% share, the first routed top within it.

The timer's reports of the run (``timing/MODE/CORNER/sta.tsv``), with the tile's views and 5% OCV:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -2.3 ps, one endpoint (``access_node`` into a node buffer SRAM's ``addr_in``)
     - -20.5 ps, four endpoints (``sched_in_data[48]`` and ``[95]`` into ``u_dispatch/beat_q``)
   * - func, TT
     - +145.0 ps
     - -11.2 ps, two endpoints
   * - func, FF
     - +218.5 ps
     - -9.2 ps, two endpoints
   * - shift, SS
     - +4,009.0 ps
     - as func
   * - shift, FF
     - +4,312.3 ps
     - as func

The shift mode times the 48 paths into the tiles' ``scan_in`` pins for setup and hold at every corner (the worst
setup +4,397.1 ps at SS, into ``g_tile_6__u_tile/scan_in[0]`` from the port ``scan_in[8]``). The flow's ECO judged
hold at FF alone, and these input ports miss by more at SS, where the clock arrives later.

The run ends ``SIGNOFF FAIL rtu_top``: 22 groups pass; drc and ir fail only on their stale rows; five stay open
under their rows, with these figures:

.. list-table::
   :header-rows: 1

   * - Group
     - Items
     - Miss
   * - slack
     - 29 of 36
     - the setup and hold misses above
   * - electrical
     - 7 of 13
     - slew over 0.32 ns on 343 pins at SS, 21 at TT and 32 at FF, the worst 0.397 ns at ``place36185/A``; no
       capacitance miss
   * - clocks
     - 7 of 10
     - port skew 52.2 ps at SS against 50 (39 of 1,285 port registers, ``u_fill_queue/port_data_q[294]`` at 683.5 ps
       against a mean of 735.7 ps); clock slew 87.1 ps at TT on four scan lockup latches
   * - routing
     - 5 of 6
     - the route ECO's one M2 spacing marker at tile 6
   * - lvs
     - 6 of 7
     - 12 shorts, each joining four neighbouring ``msg_data`` bits, not yet traced to their place (281 on the fifth
       pass)

The record item errs (``runs/signoff.csv has no row for rtu_top: run once with --record``): the run was started
without ``--record``. The top is not signed off.

Own checks
----------

On this build and the tile of ``tile_route_8b``: SLVT 14.91% at the top and 21.11% in the tile; plain channels
4.33 um; scan enable and its self-test pass (16,771 scan flops, 1,641 clock gates); four-state reset passes; idle
power 13.90% (29.240 of 210.373 mW, ``idle_routed_2``, against 10.91% on the fifth pass); the tile's chains pass.

The top's scan shift check failed five chains on its walk (``no scan input or scan_out after 1048 flops``) while
its simulation shifted all 7,627 stages. The route repair had put 19 repeaters between each of those chains' scan_out
gates and its port at the far edge, past the walk's bound of 16 cells. With the bound at 64 (2fe88c7) the 16 chains
pass (7,627 or 7,628 flops), and so does the check's self-test.

Flat timing (``flat_timing_4``) fails:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - This pass
   * - setup at SS
     - -257.1 ps
     - -166.5 ps
   * - hold at FF
     - -55.0 ps
     - -35.3 ps
   * - skew over all registers, SS and FF
     - 318.7 and 235.6 ps
     - 123.4 and 81.1 ps
   * - skew across tile boundaries, SS and FF
     - 300.6 and 220.3 ps
     - 113.1 and 71.7 ps

The worst setup paths run from the rows' ``node_far_data_q`` into the far tiles' ``node_data_q`` (tiles 5 and 11).
One BUFx5 drives a node bit to three tiles' pins over 277 um (90.5 fF), and the tile pins see 1,267 ps of slew and
422.5 ps of wire delay. The top's own timing reads +41.0 ps on the same path, because the tile's Liberty gives its
inputs a scalar setup (85.0 ps at SS whatever the slew) and no transition limit, so neither the top's repair nor
sign-off's slew check sees the slow edge, while the flat netlist times the tile's first buffer with it (641.6 ps
from the BUFx5 to that buffer's output). The top's SDC sets no transition limit of its own. A transition limit at
the tiles' inputs, in the top's constraints or in the view, would let the resizer buffer these nets from the
placement on; it changes every top stage, so it waits for the next pass.


Open
----

- The top's timing: -2.3 ps of setup at SS, hold at SS and FF on ``sched_in_data[48]`` and ``[95]``, and the slew
  misses of the long spine nets. A transition limit at the tiles' inputs and a repeater plan for the spine nets at
  placement are the next pass's changes; each reruns the top from its floorplan.
- Flat timing (-166.5 ps, -35.3 ps, skew 123.4 ps at SS) from the same cause, and the tile's scalar input checks.
- The within-tap spread of the routed clock (103 ps between two registers of row 0 in the repair's first result),
  which the branch trims judge by their means.
- The route ECO's one router violation (M2 spacing at the edge of tile 6), which sign-off's routing check reports.
- LVS: 12 shorts among ``msg_data`` bits; clocks: port skew 52.2 ps and four lockup latches' clock slew at TT.
- A sign-off run with ``--record`` to write the top's row of ``runs/signoff.csv``.
- The slew round of ef4aed9 is in the history only; the route ECO is the last stage before the final one.
