Top, second placement
=====================

The second top run (``make top-route THREADS=8``) placed the RTL of commit 5e57479, which carries the fixes that the
first routed top asked for: a staged miss path, local copies of the node base and the buffer clear, the head word of
the fill queue in a register, a reset pipeline for each region, two-bit slot fields in the spine, and node and command
buses split into near and far halves of each row. The tile abstract is the one of ``tile_place_2``. Timing is at the
slow corner with an ideal clock, on that abstract and the SRAMs' typical views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top_place_1`` WNS (ps)
     - ``top_place_2`` WNS (ps)
   * - global placement
     - -205.9
     - -254.7
   * - repair
     - -60.9
     - -156.3
   * - detailed placement
     - -53.2
     - -155.1

The paths that failed in the first run (node base across the die, spine command bus, fill head, reset fan-out, the
buffer clear) are gone. The top has 64% of its core in use and the unconstrained spine registers are gone too. All 59
failing endpoints are now the upper bits of the L1 request address:

::

   endpoints  slack ps  depth  start -> end
         18    -155.1     23  u_miss_queue/read_q[*]$_SDFFE_PN0P_ -> u_miss_queue/l1_req_addr[*]$_DFFE_PP_

   u_miss_queue/read_q[1]$_SDFFE_PN0P_/QN               69.2
   u_miss_queue/_13593_/Y (AOI22x1)                    221.1   head entry's carry selected
   u_miss_queue/place29506/Y (BUFx12f)                 676.4   about 450 ps of buffered wire
   place29064/Y (BUFx12f)                             1040.7   about 300 ps more
   u_miss_queue/l1_req_addr[34]$_DFFE_PP_/D           1080.1   required 925.0, slack -155.1

The miss queue's entries lie at x = 138 to 212 um, but the 42 address registers are spread from x = 134 to 317 um,
between the L1 pins on the west edge and the local node-base registers that they choose from, which load from the copy
in the middle of the die. The west end is full (eight SRAM columns, the fill queue and the bank registers), so the
placer has no room to pull the whole group to the pins.

R13 is therefore not met at the top: -155.1 ps against -50 ps. The next change is in the RTL and the floorplan: register
the queue's head entry with its carry already chosen, so that the address register takes only a two-way select of
registers, and keep the last copy of the node base in a region beside the L1 pins. The global route of this placement
was started with the same settings; its result is recorded in ``runs.csv`` when it ends.

A third run tried the smallest change in that direction: one more register stage on the node-base copy inside the
miss queue, so that the last copy could sit beside the address registers. It passed the bench and the mutant check,
but repair ended at -169.8 ps against -156.3 ps, on the same 18 endpoints and through the same two stretches of wire
(the head entry's carry to the select, then the select to the address register, about 380 and 300 ps). The base copy
was therefore not what pulled the group apart, and the change was dropped. What remains is to keep the whole upper
address in each queue entry, chosen when the entry is written, so that the request register takes a plain
multiplexer of entries.
