Tile, control modules merged at synthesis
=========================================

The first placement (``tile_place_1.rst``) failed by 121 ps, all of it on paths that run through ``rtu_tile_ctrl``,
``rtu_ray_file``, ``rtu_ray_stack`` and the ``rtu_float_compare`` instances inside them in one cycle. Synthesis kept
every module as its own boundary (``SYNTH_MINIMUM_KEEP_SIZE = 0``), so ABC mapped each piece of that cone apart and
could not restructure across the boundaries.

``flow/common/synth.tcl`` now takes ``SYNTH_FLATTEN_MODULES``, whose modules are merged into their parents before
mapping. A second tile run (``build/rtu_tile_flat``) merged ``rtu_tile_ctrl``, ``rtu_ray_file``, ``rtu_ray_stack``,
``rtu_msg_queue`` and ``rtu_float_compare`` and kept the box tester's modules. The RTL had changed between the two runs
(``rtu_ray_file``), so the two syntheses were then repeated on one copy of the RTL and timed without wires (netlist
timing at the slow corner, flow constraints):

.. list-table::
   :header-rows: 1

   * - Synthesis, same RTL
     - Cells
     - Area (um2)
     - Worst setup slack (ps)
     - Worst endpoint
   * - every module kept
     - 61,445
     - 7,830
     - +1.6
     - ``ray_stack/beyond[0]``
   * - control modules merged
     - 58,810
     - 7,640
     - +205.8
     - ``box_tester/g_difference[1].difference/close_value_q[23]``

Merging gains about 200 ps on the control paths and 2.4% of area, and the worst path moves into the box tester's FP32
difference, whose modules are kept. The placed run with merged control modules on the earlier RTL reached:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - +47.8
     - 0
   * - detailed placement, SLVT at 24%
     - +47.6
     - 0

::

   vt: 15715 of 57046 cells are SLVT, 2024 over 24%
   vt: 2024 SLVT cells swapped to LVT, 13691 SLVT left
   stage 3_3_place: setup slack 47.6 ps, hold slack 0.4 ps

The tile's configuration now merges these modules. Their registers keep their instance paths in their names
(``tile_ctrl/spill_count``), so failing paths can still be traced to a module, while the combinational cells between
them lose it.
