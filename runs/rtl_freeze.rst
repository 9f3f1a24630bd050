RTL freeze
==========

The RTL is frozen at commit 4bb8311. After it, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit and here.

The first pass to GDS asked for these last changes, each from the report line given.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Asked for by
   * - 1aa944e
     - a port register in front of the fill queue, and an output stage with a skid entry on the L1 request and
       scheduler result ports, so that ``l1_fill_*`` and the two ready inputs reach only their port's registers
     - the top's paths after its tree (``top_route_2``): ``l1_req_ready`` into a miss-queue gate enable, depth 7,
       -263.3 ps; ``l1_fill_valid`` into ``u_fill_queue/head_data``, depth 16, -136.6 ps, 392 endpoints;
       ``sched_out_ready`` into the results gate enable, depth 4, -62.2 ps
   * - 1aa944e
     - the node buffer's assertion holds only after the top's reset
     - the tile's gate-level run from all ones (``tile_signoff_1``): ``rtu_node_buffer.sv:86: Assertion failed in
       rtu_tb.dut.u_node_buffer.no_access_in_clear``
   * - 4bb8311
     - the tile's three assertions of the same kind (``cull_ahead``, ``sorted_slot_ahead``, ``spill_count_settled``)
       hold only after the tile's first reset
     - the same fault, seen in RTL runs from all ones and from random starts, which stop at the first edge

   * - 9f21e3a
     - synthesis only, the RTL unchanged: the registers that ``l1_req_ready`` loads keep their multiplexer and get
       no clock gate (``SYNTH_PORT_ENABLES``), the 73 flops of the request port
     - the sixth pass's global route (``top_route_6``): ``l1_req_ready -> clock_gate_1502`` and ten more gate
       enables, depth 3, -119.5 to -170.8 ps
   * - 5796740
     - the fill port's tag and word registers load in every cycle, and only the valid bit is registered from
       ``l1_fill_valid``
     - the sixth pass's global route: ``l1_fill_valid -> clock_gate_724`` and others, depth 4, -15.7 to -43.9 ps;
       kept out of clock gating by synthesis instead, the strobe drove 513 multiplexers through a chain of six
       ``BUFx16f`` and missed by 64.0 ps at placement (``3_3_place.paths.rpt`` at 9f21e3a)
   * - db4ba6f
     - the row crossbar's bank and fill selects are decoded from the access and registered with the tag-compare
       stage, four copies for each row, one for each quarter of the word; the fill queue keeps its own entries and
       forms the popped and the kept head from its pointers, with ``fill_pop`` as the last multiplexer
     - the ninth pass's global route with the L1 pins spread (``top_route_9_pins``):
       ``u_node_buffer/late_row_q -> g_row[*].u_row/node_head_data_q``, depth 13, -96.4 ps on 24 endpoints (-376.0 ps
       before the stage's repair); ``u_bank_arbiter/fill_pop -> u_fill_queue/head_data``, depth 15, -84.7 ps on 265
       endpoints
   * - c31c03f
     - the fill queue's next head with ``fill_pop`` last moves into ``rtu_fifo``, whose next-head outputs only the
       fill queue connects
     - the duplicates check: the fill queue's own storage and pointers of db4ba6f repeated ``rtu_fifo``'s
   * - f4ed4c5
     - the ray file's install write stores a dispatched subnormal t-max as the zero of its sign, so that the push
       cull, the accept compare and the refill keep compare read the value that the box tester flushes
     - a design bug against the interface's rule for subnormal inputs: with t-max 0x80000001 a child hit at +0 was
       dropped at the push and the result (no hit) followed at once; the ``edges`` run's subnormal cases fail on
       ee10b96 (12 errors) and pass on f4ed4c5 (56d013e)

The port changes cost one cycle of fill latency. The bench on the frozen RTL passes all twelve runs, with 1,504 node
tests per thousand cycles against the target of 1,500 (1,516 before) and 23 cycles from a root fill to its child's
request (22 before). The assertion changes leave the synthesized logic as it was.

From the freeze on, CI runs coverage with the bench and the mutants (``make function``).

The changes of db4ba6f are written to give the same outputs in every cycle; no equivalence proof was run on them.
The bench at db4ba6f passes its fifteen items with 1,504 node tests per thousand cycles and 23 cycles from a root
fill to its child's request, as before, and the mutants leave the same six survivors (five in the tiles, one in the
dispatch unit's reciprocal; ``make function``, 8 min). Commit c31c03f moves the fill queue's next head into the
queue module, ``rtu_fifo``, which only the fill queue reads it from, so that the queue's storage is written once; the
bench and the mutants give the same figures and survivors there (``make function``, 9 min).

Commit f4ed4c5 changes the tile, so the tile was laid out again from synthesis. With the bench of 56d013e, ``make
function`` on it passes its fifteen items at 1,504 node tests per thousand cycles, with coverage of 99.9% of lines
and 99.2% of branches and the same six surviving mutants (12 min, three jobs).
