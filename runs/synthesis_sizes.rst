First synthesis and the choice of SLOTS
=======================================

The first synthesis of each level ran on the full design at four slots, through the project's ORFS synthesis
(``make tile-synth``, ``make top-synth``: hierarchical, clock gating on register enables, LVT, RVT and SLVT). The
counts are every mapped cell, buffers and inverters included.

.. list-table::
   :header-rows: 1

   * - Level, RTL
     - Cells
     - Cell area (um2)
     - Expected
   * - ``rtu_tile``, first RTL (box tester at seven cycles)
     - 62,677
     - 7,835
     - about 26,000
   * - ``rtu_tile``, box tester at nine cycles, control merged (``tile_place_2``)
     - 58,545
     - 7,630
     - about 26,000
   * - ``rtu_top`` own logic, tiles as black boxes (commit 5e57479)
     - 64,415
     - not recorded
     - about 16,000

In the first tile synthesis the box tester took 4,347 um2 of the 7,835, the message queue 995, the register file 764,
the stacks 862 and the tile control 660. The tester's twelve bf16 adders and twelve bf16 multipliers serve two children
per cycle, and its three FP32 differences each carry both directed roundings. None of that depends on ``SLOTS``.

``SLOTS`` stays at four. The throughput target needs at least four slots per tile, and the tile at four slots is
already more than twice the expected 26,000 cells, so every larger setting moves it further away. The planned sizes in
the plan (Sizes) were corrected to these counts instead, and nothing was removed to approach the estimate.

The top's count is high for two reasons. It holds large buffers that the specification fixes: a message buffer of two
entries for each tile, eight fill-queue entries of 440 bits and the row registers of the spine, about 15,800 flip-flops
in all. And the flow maps for delay, which adds about 9,500 buffers and 8,200 inverters (a quick area mapping of the
same RTL gave about 34,000 cells). The locked planned size of the top (``cells = 32000``) allows 48,000 cells at the
size check, so that check will fail at the top. It is listed as open in ``signoff/pending`` with its figure.
