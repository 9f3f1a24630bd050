Top, tenth pass
===============

This pass works on the setup groups that the ninth pass's global route left (``top_route_9_pins``: -111.5 ps, TNS
-16,339.5 ps): ``l1_req_ready`` into the miss queue's request port stage (-111.5 ps), ``late_row_q`` into the rows'
head registers (-96.4 ps), the ``fill_pop`` fan-out (-84.7 ps) and ``rst_n`` into the reset pipeline (-54.7 ps). Every
build here starts from the same tile views (``tile_route_7``) and runs at eight threads; two of them ran side by
side in separate build folders.

The request port stage at the L1 pins
-------------------------------------

In the ninth pass the placer had put the 75 registers that ``l1_req_ready`` loads, which also drive the request
outputs, at the miss queue, 306 um from the ready pin on average (``x`` 214 to 283 um): the ready's wire took 157.4 ps
at SS, and the output paths came 250 um back (-43.7 ps on ``l1_req_addr``). The reset pipeline's three first stages
stood 152, 433 and 571 um from ``rst_n`` (measured on the placed database of that pass).

``fix_port_cone`` (9ebb5b6) sets a port's whole fan-out cone, registers and the logic between, on slots in a box
beside its pins before global placement, holds it there while the placer runs and frees it for legalisation. The
cone of ``l1_req_ready`` is 210 cells; they sit above the node buffer's north-west SRAM column, the farthest slot
15.6 um from the pin. The first build also set the reset pipeline's three first stages at ``rst_n``.

.. list-table:: ``top_route_10_cones``, 9ebb5b6 on the RTL of 13e3461
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Worst group
   * - placement
     - +1.6 ps
     -
     -
   * - tree
     - -92.8 ps, TNS -4,215.9 ps
     - +3.8 ps
     - ``u_reset_pipe/stage_q -> u_fill_queue/port_valid_q``; ``l1_req_ready`` -91.2 ps
   * - global route
     - -235.3 ps, TNS -35,741.6 ps
     - -1.1 ps
     - ``fill_pop -> u_fill_queue/head_node`` (24 endpoints), then the reset pipeline (-140.6 ps)

What it showed:

- The ready's wire is gone: ``l1_req_ready`` reaches its registers through an input buffer and five gates. But the
  tree stage's hold repair put one ``HB4xp67`` on the ready's net ahead of all 75 registers (117 ps at SS), and the
  group still missed by 91.2 ps after the tree. The group is absent from the global route's path list.
- Each region's reset is the AND of every stage of its pipeline, so a first stage at the pin put the west region's
  reset 860 um from the rest of its pipeline (-92.8 ps after the tree, -140.6 ps at global route).
- The rest of the top lost much more at global route than in the ninth pass: before the stage's repair the worst
  paths read -287.0 ps (``access_fill -> valid_q``, an ``INVx4`` driving 39.9 fF in 279 ps), -283.0 ps
  (``buffer_count_q -> message_q``) and -277.2 ps (``base_high_next_q``), with M7 2.2% used and M5 10.7%.

The stage wrote its database and then stopped with a Tcl error at its last line (the picture), because its script
was edited while it ran; its figures above come from its reports, and it has no key.

Registering ``rst_n`` at its pin
--------------------------------

A port register ahead of the three pipelines was tried in the RTL and not kept: the top then enters reset a cycle
after the scheduler, the L1 and the triangle unit, which share ``rst_n``, and the bench failed two of its fifteen
items (``reset``: a leaf request with no ray in flight at cycle 894; ``refine``: ``sched_in_ready`` high in reset at
cycle 933). The interface needs the top in reset the cycle after it first samples ``rst_n`` low, so each region's
first stage must both take ``rst_n`` within the input budget and reach its region within a cycle. The first stages
went back to the placer (7c19073). Placing ``rst_n`` nearer the middle of the north edge, where the clock pin stands,
halves the longest of those distances; it is not done yet.

The row crossbar and the fill queue (RTL)
-----------------------------------------

Two RTL changes after freeze (db4ba6f, recorded in ``runs/rtl_freeze.rst``): the crossbar's bank and fill selects
are decoded from the access and registered with the tag-compare stage, four copies for each row; the fill queue
forms both possible next heads from its pointers and lets ``fill_pop`` choose last. Synthesis keeps the eight copies
apart (``word_bank1_q[0]`` to ``[7]``, ``word_fill_q[0]`` to ``[7]``). The bench passes all fifteen items at
1,504 node tests per thousand cycles and the mutants leave the same six survivors (``make function``, 8 min).

The early port branch
---------------------

The second build (7c19073, with the RTL of db4ba6f) kept the request port stage at its pins and gave every register
behind a data input its hold cells at its ``D`` pin. Its placement met with +22.8 ps, but after the tree the group
missed by 175.0 ps: the stage's registers hung on tap 0's main root, 115 ps after the port budget's reference register
at FF (a fill port register on the early branch), and each took two ``HB4xp67`` (220 ps at SS) for hold. Only
registers at most one gate from a port were counted as input port registers and clocked early; from 939d2c0 every
first register behind a data input is (880 registers against 844), and its hold cells stand at its ``D`` pin.

Resistance-aware global route
-----------------------------

Two scratch global routes of ``top_route_10_cones``'s tree, run outside the flow with the stage's layers and
adjustments and timed on their own wires before any trim or repair, at four threads each:

.. list-table::
   :header-rows: 1

   * - ``global_route``
     - Setup at SS
     - TNS
     - Endpoints failing
     - Hold at FF
     - M5, M6, M7 used
     - Time
   * - stock
     - -261.1 ps
     - -152,010.0 ps
     - 1,574
     - -45.8 ps
     - 10.7%, 28.5%, 2.2%
     - 7.5 min
   * - ``-resistance_aware``
     - -130.5 ps
     - -14,110.6 ps
     - 398
     - -8.9 ps
     - 8.4%, 31.9%, 3.0%
     - 21 min

Neither overflowed. The stage's global route is resistance-aware from 859707f.

The second build, to global route
---------------------------------

``top_route_10`` is 859707f (the RTL of db4ba6f, the request port stage at its pins, the early port branch for every
first register behind an input, the resistance-aware global route), at eight threads in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Worst group
   * - placement
     - +22.8 ps
     -
     -
   * - tree
     - -69.0 ps, TNS -556.0 ps
     - +4.1 ps
     - ``l1_req_ready`` into eight request registers, each behind one ``HB4xp67`` (109 ps at SS)
   * - global route, before its repair
     - -177.5 ps, TNS -10,029.7 ps
     - -74.0 ps
     - ``node_base_high_next_mid_q -> u_miss_queue/base_high_next_q`` (6 endpoints), ``base_high_q`` -124.9 ps,
       ``g_row[*].u_row/request_q -> u_bank_arbiter/access_node`` -94.7 ps (46), ``access_node`` into the node
       buffer -91.5 ps; ``l1_req_ready`` -72.1 ps
   * - global route, during its repair
     - -62.1 ps at the 33rd move and after, TNS about -6,740 ps
     -
     - ``node_base_low_mid_q -> u_node_buffer/base_low_q``

The global route converged after 35 extra iterations in 47.6 minutes with no overflow (M7 3.9% used). The
crossbar and fill queue changes did what they were for: ``late_row_q`` and ``fill_pop`` are gone from the list (the
fill queue's ``read_q -> head_node`` is at -87.4 ps before repair). Every root on the routed clock lies within 26.4
ps of the tiles' registers at SS (710.7 ps; the roots at 700.0 to 737.1 ps, the early port roots at 675.7 to 680.7
ps).

The setup repair then slowed to about ten moves in ten minutes, each batch with a legalisation, and was still
running two hours into the stage. The node base's and the clear's midway registers (``node_base_*_mid_q``,
``clear_mid_q``), which carry the configuration from the dispatch unit at the east end to the node buffer and the miss
queue at the west end, stood beside the dispatch unit at x 870 to 906 um; their users stand at x 38 to 220 um, so
the one cycle after them crosses 700 um. From eb71414 they are held at the spine's middle (x 470 to 500 um) during
global placement. The hold cell that each request register took after the tree covered a shortfall of about 20 ps
at FF with 109 ps at SS; from fa99b8f ``repair_port_hold`` picks the smallest hold cell that covers the shortfall.

Scratch placements
------------------

Two builds to placement at six threads, in a third build folder, on the RTL of db4ba6f:

- 6599f36, ``rst_n`` beside ``clk`` over the channel between tiles 2 and 3, its input buffer at the channel's foot
  (x 507.5 um, y 208.2 um): the three first stages stand at x 446, 849 and 878 um, and the worst ``rst_n`` path, into
  the east region, meets with +43.9 ps on the ideal clock. The placement read -3.5 ps (``u_fill_queue/read_q ->
  head_data``).
- eb71414, with the midway registers at the spine's middle: the placement meets with +9.4 ps.

A trial of the next pass
------------------------

``top_route_11_trial`` runs on from the second scratch placement (eb71414 at six threads, the RTL of db4ba6f, the
midway registers at the spine's middle, ``rst_n`` beside the clock pin): the tree stage of fa99b8f (hold cells sized
to the shortfall) and the global route stage of 370829b, both at eight threads. Its placement stages are not what
``make`` builds at eight threads, so its figures judge the changes and are not a build of record.

After the tree: setup -45.9 ps (``l1_req_ready`` into seven request registers, each behind a hold cell), TNS -208.6 ps,
hold +4.7 ps; port hold rounds of 745, 480, 6 and 0 registers short; the tiles' registers at 765.2 ps at SS. That
meets the -50 ps that the closure asks of the tree before the first full route; the second build had -69.0 ps and
TNS -556.0 ps there.

The global route stage of 370829b switches the resistance weighting off after the first global route, so that the
clock trims and the repair moves are routed stock. ``top_route_10b`` reruns that stage on the second build's tree.

The trial's global route converged after 32 extra iterations in 46.9 minutes with no overflow. Before its repair it
reads -101.6 ps, TNS -6,706.3 ps and hold -19.0 ps at FF (the second build: -177.5 ps, -10,029.7 ps, -74.0 ps). The
node base's paths are gone from the list. What leads it:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack
     - Group
   * - 2
     - -101.6 ps
     - ``rst_n -> u_reset_pipe/stage_q`` (the east region's first stage, 370 um from the channel's foot; the
       registers are first behind an input, so they hang on the early port branch, which costs this path its setup)
   * - 2
     - -85.5 ps
     - ``u_bank_arbiter/access_node -> u_node_buffer/late_entry_valid_q``
   * - 54
     - -78.4 ps
     - ``g_row[*].u_row/buffer_count_q -> message_q``
   * - 32
     - -76.4 ps
     - ``g_row[*].u_row/request_read_q -> u_bank_arbiter/access_node``
   * - 3
     - -73.1 ps
     - ``l1_req_ready -> u_miss_queue/l1_req_addr``

Its repair stopped in ``repair_design`` with ``[ERROR GRT-0183] Net u_node_buffer/net34995: heap underflow during 3D
maze routing.``, in the incremental route of a net that the repair had changed; the stage saved no database. The
same error in incremental routes after repairs is reported against OpenROAD (issues 10156 and 10273).

``top_route_10b`` reran the global route stage of 370829b (the weighting switched off after the first route) on the
second build's tree. Its first route converged after 35 extra iterations in 54.6 minutes, beside the trial, and read
the same -177.5 ps and TNS -10,029.7 ps before repair. ``repair_design`` passed without GRT-0183, and the setup
repair then logged its 60th move at -62.1 ps and no further move in the next 11 minutes, as in ``top_route_10``. So
the weighting does not slow the repair; the repair slows at the same move on this tree whatever the incremental
routes, and 370829b was undone (f555ec0). The stage was stopped there, unfinished.

What the next pass takes from here
----------------------------------

- A full build from synthesis at eight threads at main's head: the RTL of c31c03f, ``rst_n`` beside the clock pin,
  the midway registers at the spine's middle, the request port stage at its pins, the early port branch for every
  first register behind an input, hold cells sized to the shortfall, and the resistance-aware global route.
- The first stages of the reset pipeline are first registers behind an input and so hang on the early port branch,
  which costs their long input paths 35 ps at SS (-101.6 ps in the trial); they need the main root.
- The setup repair at global route stalls on this tree after about 60 moves; the stuck endpoint was the node base's
  path, which the midway registers remove, and the repair needs a bound in time if it stalls again.
- Then the detailed route and everything after it.

