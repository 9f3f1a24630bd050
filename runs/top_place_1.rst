Top, first floorplan and placement
==================================

The first top run went from the top's synthesized netlist through floorplan, macro and pin placement, power grid,
scan, placement and global route (``make top-route``, four threads), on the tile's abstract from its placed database
(``rtu_tile.lef`` and a Liberty view for each corner, written without drivers). Tile timing in these figures rests on
that abstract and an ideal clock, and the SRAMs on their typical view, so every figure here is an estimate. The top's
netlist came from the RTL as it stood before the tile's last changes, which left the tile's ports as they were.

Floorplan
---------

::

   floorplan: tile 123.12 x 123.12 um, west end 127.36 um, die 969.76 x 334.80 um, spine 86.40 um

The floorplan and scan check passes every item on the placed database: 26 macros inside the die and clear of each
other, no cell over a macro, north-row tiles MX and south-row tiles R0, channels of 4.32 um with no cells, both node
bank pairs facing their register channels, the east SRAMs facing west, every pin on its interface's edge on M4 to M7,
supply pins on M9, signals to M7, and sixteen chains of 764 or 765 flops with three tile chains each, from
``scan_in[i]`` to ``scan_out[i]``. SLVT is 18.2% of the top's cells.

The first global placement ran in the placer's routability mode and was stopped after 23 minutes: it counted half the
die as overflowed (``Number of overflowed tiles: 517967 (51.88%)``), since only M7 is free over the tiles, and did not
settle. The top now places in timing-driven mode alone and leaves congestion to the global route.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - global placement, chains stitched
     - -205.9
     - -22,161
   * - repair
     - -60.9
     - -790
   * - detailed placement
     - -53.2
     - -680

The top holds 57,795 cells besides the macros, 12,232 of them scan flops, with 7,449 taps and 8,768 end caps. Hold
reads -2.1 ps with the ideal clock. Before repair the spine's paths into the tiles failed by up to 206 ps
(``g_row[*].u_row/tile_cmd_data`` to the tiles' ``cmd_data`` pins, seven cells deep, all of it buffered wire); repair
closed them. What remains after detailed placement:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
     - Depth
   * - ``u_dispatch/node_base``
     - ``u_miss_queue/l1_req_addr``
     - 15
     - -53.2
     - 19
   * - ``l1_req_ready`` (port)
     - ``u_miss_queue/miss_count``
     - 3
     - -21.4
     - 13
   * - ``u_bank_arbiter/access_valid``
     - ``g_row[*].u_row/request_count_q``
     - 2
     - -2.2
     - 32
   * - node-buffer SRAM read
     - ``u_miss_queue/entry_q``
     - 6
     - -1.6
     - 16
   * - ``u_bank_arbiter/access_valid``
     - ``g_row[*].u_row/request_read_q``
     - 1
     - -0.4
     - 31

The worst path carries the node base address from the dispatch unit at the east end to the miss queue at the west
end, about 850 um, before the 42-bit add that forms ``l1_req_addr``:

::

   u_dispatch/node_base[4]$_SDFFE_PN0P_/QN           71.3
   u_miss_queue/place39482/Y (BUFx12f)              371.7
   u_miss_queue/place39479/Y (BUFx12f)              578.1   (about 500 ps of buffered wire)
   u_miss_queue/_2711_/Y (XOR2x2)                   994.6   required 941.4, slack -53.2

For the RTL owners: the node base changes only while the block is drained, so a copy registered at the west end (in
or beside the miss queue) takes the wire out of the add's cycle. ``l1_req_ready`` has the 500 ps west budget and then
13 gates into the miss count.

Unconstrained endpoints
-----------------------

The tile ties ``req_slot[2]`` low at four slots, so its timing view has no arc on that pin, and the 24 spine registers
behind it (``g_row[*].u_row/request_q[27 + 28k]``) are timed in no mode. The flow reports them
(``FLW-0014``), and the early sign-off run on the placed top fails on them:

::

   FAIL  constrained  17 of 19 items passed
           fail endpoints/func: 24 endpoints are unconstrained: g_row[0].u_row/request_q[111]$_DFFE_PP_/D, ...

The constraints do not hide them: a case analysis on the tile pin would become wrong at eight slots. The spine row
should store only the slot bits that ``SLOTS`` needs, or the tile should leave the bit out of the request register.

Global route
------------

``make top-route`` routed the placed top with no overflow on any layer after 15 extra iterations (20.8 minutes of
global routing, 38 minutes for the stages from global placement on):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3676830       1101223           29.95%             0 /  0 /  0
   M3             4616541        899032           19.47%             0 /  0 /  0
   M4             3536083        985765           27.88%             0 /  0 /  0
   M5             3538162        418089           11.82%             0 /  0 /  0
   M6             2394836        659666           27.55%             0 /  0 /  0
   M7             2389108         68641            2.87%             0 /  0 /  0
   Total         20151560       4132416           20.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2528118 um

A second session routed the same placement with three extra iterations and ``-allow_congestion`` to show where the
router had to work. It stopped at 533 tracks of overflow (468 on M4, 64 on M6), one track in each of 528 gcells, all
horizontal. 526 of them lay at the west end (x = 48 to 150 um, y = 108 to 213 um), where the node-buffer columns block
M2 to M4 and the banks' read words, the L1 fill words and the row buses' heads all run east to the head of the spine.
One lay in the spine (x = 466 um, the row's ``head_node`` bus, one track over 17) and one at a tile's pin edge. The
spine's 86.4 um therefore carries its buses (R12), and the west end is the tight part of the top.

Timing with the global route's parasitics is much worse than at placement:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
     - Depth
   * - ``u_node_buffer/miss_node``
     - ``u_miss_queue/entry_q``
     - 256
     - -481.7
     - 15
   * - ``u_dispatch/node_base``
     - ``u_miss_queue/l1_req_addr``
     - 42
     - -458.3
     - 19
   * - ``g_row[*].u_row/tile_cmd_data``
     - tile ``cmd_data`` pins
     - 99
     - -304.3
     - 8
   * - ``u_fill_queue/read_q``
     - ``g_row[*].u_row/node_head_data_q``
     - 362
     - -237.5
     - 16
   * - ``u_reset_pipe/stage_q``
     - ``u_miss_queue``, ``u_node_buffer`` controls
     - 5
     - -218.5
     - 10
   * - ``block_drained_q``
     - ``u_node_buffer/valid_q``
     - 512
     - -188.3
     - 20

WNS is -481.7 ps and TNS -230,950 ps. The west end's detours and the wires across the die (node base, drained flag,
reset pipe) dominate. The next top changes are a wider head of the spine between the last SRAM column and the first
tiles, with the crossbar's row registers in it, a west-end copy of the node base, and registered fan-outs of the
drained flag and reset to the node buffer. ``runs/rtu_top_place.png`` shows the placed top (cell density, with the
tiles and SRAMs as blocks).
