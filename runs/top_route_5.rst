Top, fifth pass
===============

This pass takes the database of ``top_route_4`` after its tree (``4_1_cts``, commit f2fa7c1, unchanged) through
global route again with two changes to that stage (commit add5d47), then through the trial route, the final stage,
the GDS and a full sign-off run.

Port budgets at global route
----------------------------

The SDC sets each port's delay from the register nearest the mean clock arrival (``at_mean_arrival``), and that
register is picked when the SDC is read. The global route stage read it with the stage's database, before any
parasitics, so the pick came from arrivals without wires. A scratch session on ``4_1_cts`` with placement estimates
showed the cost: the register picked without wires (``g_row[1].u_row/node_head_data_q[316]``) was 47 ps after the
mean at SS (1212.5 against 1165.5 ps) and 76 ps before it at FF (733.2 against 809.5 ps). Every input then had 47 ps
less at SS, and the fill port's registers, which the tree clocks late at FF, had 76 ps less hold. That is where hold
and setup met in ``top_route_4``.

The stage now loads the database without the tree's latencies, estimates the routed wires with the clock propagated,
and reads the constraints again. It prints the reference it got::

   port budgets from clk,u_fill_queue/u_queue.entry_q[3063]$_DFFE_PP_/CLK at 1033.0 ps slow, 653.5 ps fast,
   mean 1033.0 ps slow, 653.5 ps fast

The hold repair is also bounded now (``-max_iterations 400``). OpenROAD checks the bound between passes, so the
repair stops after its first pass over the failing endpoints; in ``top_route_4`` it had run more than 1,100
iterations at one slack.

.. list-table::
   :header-rows: 1

   * - Global route
     - ``top_route_4``
     - This pass
   * - overflow
     - none after 16 extra iterations
     - none after 14 extra iterations (M2 29.7%, M3 19.4%, M4 28.2%, M5 11.0%, M6 30.6%, M7 2.3%)
   * - before repair, setup and hold (ps)
     - -270.1, -112.8
     - -534.0, -61.8
   * - after the setup repair
     - -10.5 ps, 15 endpoints
     - -118.4 ps, 145 endpoints
   * - after the hold repair
     - not finished (-54.2 ps when stopped)
     - -26.0 ps after one pass, 66 buffers
   * - saved stage, after legalisation and the incremental route
     - none
     - -164.8, -45.0

The setup repair now ends at -118.4 ps, against -10.5 ps in ``top_route_4``. Where the old reference lay with the
routed wires was not measured, so the two are not compared further. The failing groups after repair are the west
ports (``5_1_route_global.paths.rpt``)::

   endpoints  slack ps  depth  start -> end
          81    -164.8      4  l1_fill_data[*] -> u_fill_queue/port_data_q[*]$_DFFE_PP_
           1    -118.4      4  l1_req_ready -> clock_gate_1505
           3     -76.6     11  u_miss_queue/base_high_next_q[*]$_DFF_P_ -> u_miss_queue/l1_req_addr[*]$_DFFE_PP_
          18     -34.7     17  g_row[*].u_row/buffer_count_q[*]$_SDFF_PN0_ -> g_row[*].u_row/message_q[*]$_DFFE_PP_
           2     -33.8      7  g_row[*].u_row/node_head_data_q[*]$_DFFE_PP_ -> g_tile[*].u_tile

Before repair the worst path was a hold buffer of the tree stage driving 38 fF (914 ps slew), which design repair
mended. After repair the fill port's worst path is::

   clock network delay (reference)                          1027.1
   input external delay                                      500.0
   hold45480/Y (HB4xp67_ASAP7_75t_R)                         125.6
   input42721/Y (BUFx2_ASAP7_75t_L)          35.6 fF          66.3
   hold45481/Y (HB4xp67_ASAP7_75t_R)                         315.9
   clock network delay (port_data_q[325])                    928.1
   slack (VIOLATED)                                         -164.8

Why the fill port binds
-----------------------

With the M5 wire estimate of the tree stage, the fill port's registers lie within 10 ps of the mean at both corners
(``port_data_q[325]``: 995.5 against 990.8 ps at SS, 635.2 against 625.2 ps at FF). With the global route's wires
the worst one captures at 928.1 ps against the reference's 1027.1 ps at SS, and at FF ``port_data_q[96]`` captures at
701.3 ps against 588.2 ps, so the register is early at SS and late at FF. Part of the gap is the 5% derate, which
acts on the reference's clock and the register's without reconvergence credit between them (about 50 ps at SS on
1 ns of insertion). The rest is the west end's clock, which with routed wires arrives early at SS and late at FF,
so that neither a delay buffer nor a move up the tree can mend both corners. Hold at FF then needs more delay than
setup at SS can give, since an HB4xp67 is 2.7 times slower at SS.

The remedies are for the tree: a shorter insertion delay (the clock pin at the east end of the north edge feeds the
trunk through seven BUFx12f, about 280 ps at SS) and a west-end branch whose wire is buffered like the others, judged
with the routed wires rather than the M5 estimate. Neither is in this pass.

Detailed route, final and GDS
-----------------------------

``make THREADS=12 top-route`` ran the trial route of two router passes (``TOP_ROUTE_ITERATIONS`` at its default of
1): 36,643 violations after the first pass and 5,461 after the second, in 53 minutes with a peak of 12 GB. By type
and layer the largest groups are end-of-line keep-out on M2 (1,401), metal spacing on M3 (860), end-of-line
keep-out on M3 and M4 (363 and 372) and shorts on M2, M3 and M4 (216, 172 and 112). By place, 4,159 lie between
y = 100 and 250 um (the spine and the tiles' pin edges) and 1,262 in the 50 um at the west edge, beside the L1 pins.

The final stage's report, on placement estimates, gives setup -87.1 ps at SS and hold -67.5 ps at FF, with the mean
clock arrival at 1094.4 ps (SS) and 790.0 ps (FF). The GDS was written with the twelve tiles merged (247 cells below
``rtu_top``).

Own checks on the routed levels
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan-top``
     - pass: 16 chains of 7,626 or 7,627 flops, every bit out intact. The trace first stopped after the last flop of
       every chain, at the new ``scan_out`` gate, and now passes an AND gate whose other input is ``scan_en``. No
       fault case exercises that branch yet
   * - ``make check-idle-power``
     - pass: 10.91% (22.187 of 203.417 mW), both levels routed and extracted
   * - ``make check-vt-share``
     - pass: tile 21.06%, top 14.97% (final)
   * - ``make check-floorplan-figures``
     - pass: tile 52.74% at floorplan (56.77% placed, 62.80% final), widest plain channel 4.33 um
   * - ``make check-flat-timing``
     - fail: setup -1483.4 ps at SS, hold -56.6 ps at FF, skew 213.6 ps at SS and 123.0 ps at FF over all registers
       (147.8 and 75.8 ps over the registers on paths through a tile's boundary)

Every flat setup path below -137 ps starts at a ``scan_in`` port or a chain's lockup latch and ends on a tile's or
the top's ``SI`` pin. The functional mode holds ``scan_en`` at 0, but the ``SI`` checks of ``SDFHx1`` stay timed, and
the flow times those pins for hold alone, so their wires were never repaired for setup (``scan_in[10]`` reaches tile 7
through a BUFx5 driving 109.5 fF, 1,730 ps of wire). The worst functional paths are the top-to-tile crossings
(``g_row[1].u_row/command_far_data_q[55]`` to tile 6's ``cmd_data_q[55]``, -137.3 ps, and the node bus into tile 11,
-125.2 ps). Flat hold fails on the fill port alone (``l1_fill_data[200]``, -56.6 ps); the tile boundary's hold misses
of ``top_route_3`` are gone.

Sign-off
--------

``signoff run signoff/rtu_top.toml -j 10 --record`` ran on this build from 13:44, beside the own checks and a CI dry
run. It is the top's first run to reach timing, lvs and drc. What each check gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, structure, design, bench, coverage, equiv, rtl, crossings, mutants, placement, grid, parasitics, corners
     - pass
     -
   * - gatesim
     - 24 of 24 items pass on the final netlist
     - the run fails the check only on its stale pending row, now removed
   * - antenna
     - passes (the kit has no antenna rules)
     - the same; row removed
   * - power
     - passes
     - the same; row removed
   * - size
     - open: 58,241 cells against 48,000
     - listed since the first synthesis
   * - lvs
     - open: 281 shorts
     - the trial route's unresolved violations
   * - electrical
     - open: slew on 815 pins at SS (worst 0.51 ns against 0.32 ns, ``u_fill_queue/port_data_q[91]/D``), capacitance on
       11 to 12 pins (worst ``place37342/Y``, 107 fF against 92.16 fF)
     - the worst slews are on the fill port's hold-buffered inputs and the worst loads on placement buffers; not yet
       traced further
   * - slack
     - open: setup -393.3 ps at SS in func mode (260 endpoints), output setup -22.1 ps (``l1_req_addr[23]``), hold
       -37.8 ps at FF (190 endpoints) and -21.1 ps at SS
     - the worst setup paths are lockup latches and ``scan_in`` ports into ``SI`` pins, which the functional mode times
       although ``scan_en`` is held low; hold at FF is the L1 fill port; hold at SS is the tile's ``msg_data`` into
       the row's ``buffer_q``
   * - clocks
     - open: port skew 99.1 ps at SS against 50 ps (``u_fill_queue/port_data_q[406]``, 980.2 ps against a mean of
       881.2 ps; 99 of 1,285 port registers over), 72.8 ps at TT and 60.4 ps at FF; clock slew 153.6 ps at TT against
       60 ps on 4,396 of 16,803 clock pins
     - with extracted wires the fill port's registers are late at every corner, where the global route's estimate
       had them early at SS; the slew is on the leaf nets, not yet traced
   * - exceptions, constrained, sdc, macros
     - pass
     -
   * - ir
     - open: static drop 2.47% on VDD (17.3 mV) and 1.97% on VSS against the top's 1.5% share
     - worst at the ray-state SRAMs at the east edge (``u_ray_state/g_macro_1__u_sram`` at x = 949.5 um), the
       first measurement of the top's grid with its bump sources; not yet traced further
   * - drc
     - open: 11 of 14 items fail on the 660 windows that the deck drew, among them M4 spacing (132 and 152), M4 bends
       (100) and V4 spacing (50), most of them within 10 um of the west edge at y = 183 to 196 um
     - the trial route's violations beside the L1 pins

The routing group had not reported when the full run was stopped, 4 h in. Its verdict can only be FAIL, since
three pending rows (gatesim, antenna and power) had nothing left to fail and are removed now.

The routing check was then run on its own on a copy of the same build (``signoff run signoff/rtu_top.toml --only
routing -j 4``, at commit 811b830, 4,099 s). It is open, with 4 of its 34 items passing: no signal net is open (0 of
85,529), no wire lies outside the die, and no net is above M7 or M9. The router's checker finds 4,586 markers
(``router_violations``) in 29 rule and layer items, and the trace finds 492 shorts:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - end-of-line keep-out, M2 to M6
     - 1,401, 363, 372, 72, 4
   * - metal spacing, M1 to M6
     - 16, 78, 859, 109, 10, 2
   * - end-of-line spacing, M2 to M6
     - 304, 101, 84, 14, 1
   * - short, M2 to M7
     - 216, 173, 112, 21, 5, 2
   * - cut spacing, V3 to V6
     - 151, 75, 23, 5
   * - cut short, V2 to V4
     - 6, 2, 5

Many of the M3 and M4 markers and the V3 cut spacing lie against VDD at x = 6.93 um, on the L1 pins' wires beside
the west edge's supply straps, and the M2 markers in the spine. The figures of the routed wires are 2,465,016 um of
signal wire (M2 595,194, M3 523,645, M4 589,583, M5 245,871, M6 475,363, M7 35,361 um) and 1,082,238 vias.

Tile route repair trial
-----------------------

Beside the global route, a scratch session took the wires off the tile's two violating nets and off
``msg_queue.bank_entry[41]`` (the net of the pin where the repair route stops with DRT-1231) and ran
``detailed_route`` with the guides kept in the database and no new global route. The first pass of the router again
worked over the whole tile: 336 violations at 30% of it and 618 at 90% (31 minutes on six threads), so it was
stopped. The router's first pass does not confine itself to the nets without wires, with or without new guides.
