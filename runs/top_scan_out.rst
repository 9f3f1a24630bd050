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
   * - 3
     - as 2, and the bench's in-reset checks count only edges with ``scan_en`` low
     - 23 of 24 pass; the reset test fails once, ``scan_out is 12be`` at cycle 4, the edge at which ``scan_en`` falls
   * - 4
     - as 3, and the bench samples ``scan_out`` on the falling edge
     - 24 of 24 pass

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
``scan_en`` is low. In run 3 that check, on the rising edge, still read the new ``scan_en`` against the old gate
output at the edge where ``scan_en`` falls, so it samples on the falling edge now. The RTL bench passes with both bench
changes (``signoff run --only lock,design,bench``, 15 of 15, 1,504 node tests per kcycle as before), and the design
is unchanged. The new count was also seen to fail on a bad input: with a scratch copy of the bench that forces an
output high for one cycle, the in-reset checks fired from the third edge after ``scan_en`` fell, and the
``scan_out`` check on the first edge with ``scan_en`` low.

Skew across the hierarchy on the scratch copy
---------------------------------------------

``make check-flat-timing FLAT_ESTIMATE=1`` on the same scratch databases (placement parasitics for both levels, so
nothing is judged) gave at SS::

   group                    registers    min ps    max ps spread ps
   g_tile[0].u_tile              8772    1120.4    1175.4      55.0
   g_tile[4].u_tile              8772    1153.4    1208.6      55.2
   srams                           14    1180.7    1301.7     121.0
   top                          16755    1175.9    1299.4     123.5
   crossing                     14826    1137.1    1279.9     142.7
   all                         122033    1120.4    1301.7     181.3

The top's own registers spread over 123.5 ps already after the tree, so the 202.3 ps of the routed hierarchy in
``top_route_3`` is mostly the top's tree and not the route. The tree stage's port-register trim ended each round with
about 280 port registers late against their mean. The worst setup path of the estimate ran from ``scan_in[1]``
through one unbuffered wire of about 800 um to the first tile chain's scan input (-2,117 ps on the placement
estimate). Functional mode holds ``scan_en`` at 0, and the timer still checks setup at SI there,
which the flow leaves out of repair. With the old chain order the same ports fed the west stripes' top flops over
the same distance, and the routed flat timing of ``top_route_3`` had no such path below -344 ps. Whether global-route
repair buffers these wires enough again is seen only on the routed top.
