Top scan outputs and the gate-level reset test
==============================================

Flat timing on the routed top of ``top_route_3`` failed setup by 868.5 ps on the sixteen ``scan_out`` ports in
functional mode. Each chain ended on the lockup latch after its last tile chain, and a negative-level latch launches
on the falling edge into the functional output budget of 400 ps. The same pass's sign-off run had failed gatesim on the
final netlist in the reset test (``tri_req_valid high in reset`` at cycle 2), with no cause found before the machine
stopped.

Scratch runs
------------

Both were looked at on a scratch copy of the top, built with the tile's views from its clock-tree stage (the routed
tile was not ready) through the top's clock tree, and checked with ``signoff run --only gatesim`` on a copy of the
top's configuration that names the scratch database. These runs judge only the netlist's behaviour, and their timing
is not a result.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - gatesim
   * - 1
     - chains take their tile chains first and end on a top flop (commit 902b6f5)
     - 12 of 24 items pass, every test on the final netlist fails at cycle 0 with ``scan_out is f14f``
   * - 2
     - as 1, and each ``scan_out`` gated by ``scan_en`` with an ``AND2x2`` (patched into the scratch database)
     - 23 of 24 pass; the reset test fails from every start

Run 1 showed that the bench's check that ``scan_out`` is 0 in every cycle had held only because each chain ended on a
tile, whose RTL model ties its ``scan_out`` low. The gate makes ``scan_out`` 0 in functional mode in the netlist too, and
case analysis on ``scan_en`` now ends its functional path at the gate.

The failure of run 2 is the one of the sign-off run::

   BENCH FAIL cycle 1: scan_out is f78f
   BENCH FAIL cycle 2: tri_req_valid high in reset
   BENCH FAIL cycle 2: sched_in_ready 0 or sched_out_valid 1 high in reset
   BENCH FAIL cycle 4: l1_req_valid high in reset

The reset test raises ``scan_en`` for its first four cycles, inside the first reset, to show that it opens the tile
clock gates. In the RTL that is all it does. In the netlist every flop is a scan flop whose synchronous reset sits in
its functional data path, so those cycles shift the chains, the reset does not act, and the outputs carry chain data.
The bench counted those cycles as reset edges. The specification gives no reset behaviour with ``scan_en`` high, so the
bench's in-reset checks now count only edges with ``scan_en`` low, and its ``scan_out`` check applies while
``scan_en`` is low. The design is unchanged.
