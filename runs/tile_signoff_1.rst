Tile, first full sign-off runs
==============================

``signoff run signoff/rtu_tile.toml`` ran twice on the tile of ``tile_route_2``: first on the final database of
commit e245606, then on that of commit 8843292, whose final stage cleans the names that stopped the first run.
Both databases come from the same trial route of two router passes (9,437 violations), so the layout checks fail on
those violations in both.

First run
---------

The first run took 18 minutes with ``-j 10`` and gave ``SIGNOFF FAIL`` with 13 checks passed. Seven checks could not
run, because Yosys stopped on the written netlist::

   final.v:257661: ERROR: Cannot add cell `\clock_balance_0' because a signal with the same name was already created

The clock-balance step of the tree had named each delay buffer and its output net alike, which Verilog does not
allow. The parasitics check found 46,758 of 66,132 loaded nets without parasitics. The timer's SPEF reader keeps the
escape of a dot or an inner bracket, and synthesis names every flop after its register bit and cell type
(``cmd_select_q[0]$_DFFE_PP_``) and every cell of a generate block after that block, so those pins matched no
parasitics::

   [WARNING STA-1650] FF.spef line 332091, net cmd_select_q\[0\]$_DFFE_PP_ not found.

The gate-level run of the synthesized netlist from an all-ones start stopped in its first cycle on an assertion of
the top (``no_access_before_clear``), which read registers before the port's reset had reached them. The assertion
now also waits for ``rst_n`` (commit 7b67ef7).

The fixes are in the final stage, which renames every instance and every net that is not a port's so that their
names hold no backslash, dollar sign, bracket or dot and no net shares an instance's name, and in the clock-balance
step, which names its nets apart from then on.

Second run
----------

The second run, with ``-j 12`` beside the writing of the tile's views, took 31 minutes and gave ``SIGNOFF FAIL`` with 18 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - parasitics
     - 46,758 of 66,132 nets without parasitics
     - pass at SS, TT and FF
   * - equiv, crossings
     - could not run
     - pass
   * - slack
     - setup -5.8 ps, hold -18.4 ps (on partial parasitics)
     - setup -29.4 ps at SS in func mode (22 endpoints, TNS -276.8 ps), hold met at every corner in both modes
       (+1.6 ps at FF), clock skew 56.1 ps, port skew 15.3 ps
   * - structure
     - could not run
     - 6 constant outputs not listed: ``msg_data[99]`` to ``[103]``, which no message kind uses, and ``req_slot[2]``,
       the slot field's top bit at four slots. Both are tied low in the RTL. Listed under ``[[allow]]`` since, with
       that reason, and ``--only structure`` then passes
   * - rtl
     - could not run
     - 96 of 8,559 registers differ in next state (``box_tester.entry_q_*``), and 206 registers of the RTL have no
       partner (``box_tester.plane_q[*]``)
   * - gatesim
     - could not run on the final netlist
     - stops from the all-ones start on a second assertion of the same kind, ``no_access_in_clear`` in the node
       buffer (``rtu_node_buffer.sv:86``)
   * - power, ir
     - could not run
     - pass: 2.31 mW on the workload at 1 GHz, and a static drop of 0.048% (0.33 mV) against the tile's 0.5%, fed at
       its 23 M6 pin shapes on each rail
   * - mutants
     - 50% general, 80% control
     - the same
   * - routing, drc, lvs
     - 9,006 router markers, 558 deck violations beyond a stock block's, 379 shorts
     - the same layout, the same counts
   * - record
     - fails: ``runs/signoff.csv`` does not exist
     - the same
   * - bench, coverage, design, size, placement, grid, electrical, corners, clocks, sdc, constrained, exceptions
     - pass
     - pass

Setup fails on 22 paths from the ``node_data`` port registers into the box tester's first difference stage. Those
registers stand in the band under the ``node_`` pins where the router left most of its violations, so their wires
take detours, and global route had them at -10.1 ps already.

The ``rtl`` misses are not understood yet. The final netlist is proved equal to the synthesized one (``equiv``), so
the difference lies between the synthesized netlist and the RTL as the check pairs their registers. The pairing may
have been thrown by the renamed registers (``entry_q_0_`` against the RTL's ``entry_q[0]``). This is the first thing
to look at in the next run.

The gate-level failures come from assertions in the RTL around the tile that read registers before the pipelined
reset has reached them. Starting from all ones, every register, the registered reset included, holds a one until the
port's reset has passed down its pipeline. Each such assertion needs the reset port in its condition, as
``no_access_before_clear`` now has.

The tile's own mutant score is low because the tile's configuration draws its 30 mutants from the tile's modules,
most of them in the box tester's arithmetic, and the top's bench reaches few of those bits. The top's configuration
catches 96.7% of its own (``mutants_2``). The survivors need directed box-test cases.

What is still open at the tile: its route (``tile_route_2``), the setup paths above, the ``rtl`` pairing, the
assertions, the constant outputs and the mutants. Its die is 123.12 um square at 52.2% utilization when the
floorplan is made and 62.2% after final.
