Runs
====

Each flow run that decided something has a record here, and ``runs.csv`` holds the table of all of them: the stage
reached, worst setup slack and TNS at the slow corner, worst hold slack, global-route overflow, DRC count, utilization,
placed cells, cell area and run time. Until the clock tree is built, timing is placement timing with an ideal clock, and
top-level figures rest on the tile's abstract from its placed database, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - What it decided
   * - ``tile_place_1.rst``
     - ``rtu_tile``
     - first full placement; the failing paths are in the push and refine control, not in the tester
   * - ``tile_synth_flatten.rst``
     - ``rtu_tile``
     - the control modules are merged at synthesis, which gains about 200 ps; the tile then places with positive slack
   * - ``tile_place_2.rst``
     - ``rtu_tile``
     - the tile meets placement timing at the slow corner with 18 ps to spare, and every floorplan and scan check passes
   * - ``top_place_1.rst``
     - ``rtu_top``
     - the floorplan holds every target of the check; the top routes globally with no overflow and the spine keeps its
       86.4 um; timing is 53 ps short at placement and 482 ps short with route parasitics, on wires across the die and
       around the west end; 24 spine registers are unconstrained behind a constant tile output
   * - ``top_place_2.rst``
     - ``rtu_top``
     - the fixes of the first routed top hold, but the L1 request address now fails by 155 ps at placement, on a
       register group that the full west end pulls away from the L1 pins; R13 is not met at the top
   * - ``top_place_4.rst``
     - ``rtu_top``
     - whole addresses in the miss-queue entries remove the L1 request address from the failing paths; the top places
       at +16.1 ps and R13 is met at both levels
   * - ``mutants_2.rst``
     - both
     - two new bench stimuli catch two survivors; the six mutants left change no output, each with its reason
   * - ``tile_route_1.rst``
     - ``rtu_tile``
     - the tile closes through its clock tree and global route with no overflow; its gated branches leave 127 ps of
       skew; detailed route needs more memory than a shared machine gave it, and the lower layers carry most wires
   * - ``top_cts_trials.rst``
     - ``rtu_top``
     - the top's clock is split into a tile branch and four register quarters, with the clock gates and SRAMs hung
       on the register tree at matching depths; hold is mostly on the ports
   * - ``top_final_1.rst``
     - ``rtu_top``
     - on the tile's global-route views the top places at +2.3 ps and misses by 216 ps (setup) and 229 ps (hold)
       after its tree, mostly on the L1 and scheduler ports; the port registers need a branch of their own
   * - ``tile_route_2.rst``
     - ``rtu_tile``
     - every register is held within 30 ps of the mean clock arrival; global route moves wires off M2 and M3 with no
       overflow; the full detailed route does not converge (7,739 violations in its fourth pass), over half of the
       violations lie under the ``cmd_`` and ``node_`` pins, and the tile reaches GDS from a trial route of two passes
   * - ``top_route_2.rst``
     - ``rtu_top``
     - the register balancing step does not converge at the top (registers from -207 to +240 ps of the mean); the
       spread comes from balancing the trunk at SS alone with wire against cell delay, and from the depth behind the
       clock gates; its 9,096 hold buffers leave 17 overflows where the west end meets the spine; three port inputs
       reach logic before their first register, which the RTL freeze waits for
   * - ``tile_signoff_1.rst``
     - ``rtu_tile``
     - the first full sign-off runs of the tile; names with brackets, dots and dollar signs kept the timer from its
       parasitics and a net named like its buffer stopped the netlist readers, both fixed in the final stage; the
       tile then misses setup by 29 ps, and its route, RTL pairing, reset assertions and tile-level mutants stay open
   * - ``top_tree_3.rst``
     - ``rtu_top``
     - the top's tree is an H-tree along the spine to eight equal taps, with each clock gate cloned per cluster of
       registers at the leaves and the tiles on the taps; registers from -38 to +79 ps of the mean, against -207 to
       +240 ps
   * - ``rtl_freeze.rst``
     - both
     - the RTL is frozen at 4bb8311 after the port registers and the reset conditions of the assertions
   * - ``tile_route_3.rst``
     - ``rtu_tile``
     - the pin band held to 60% density and a setup margin at global route; the router's passes leave about half the
       violations of the last route
   * - ``top_route_3.rst``
     - ``rtu_top``
     - the new tree and the HB hold buffers let the top route globally with no overflow; port paths lose about 115 ps
       to the derate on a 1 ns insertion delay, and the fill port's hold buffers break its setup
   * - ``top_scan_out.rst``
     - ``rtu_top``
     - each scan chain now ends on a top flop and leaves through a gate with ``scan_en``, which removes the functional
       ``scan_out`` paths; the gate-level reset failure came from the bench counting shift cycles as reset edges; the
       top's own registers already spread over 123 ps after the tree, which is most of the skew across the hierarchy
   * - ``tile_route_4.rst``
     - ``rtu_tile``
     - a clean rebuild repeats the tile and its sign-off figures; the route repair stops on a pin without access
       that it never touched, and a retry disturbs hundreds of wires, so the two violations stay
   * - ``tile_route_6.rst``
     - ``rtu_tile``
     - with the M5 offset of 0.297 um the tile routes with no violation after its route repair; a rebuild from a
       clean checkout repeats every figure and gives ``SIGNOFF PASS`` (``signoff_tile_6``)
   * - ``top_route_4.rst``
     - ``rtu_top``
     - with the new scan order and gates the top places and builds its tree as before, with a third fewer hold
       buffers and fewer registers outside 30 ps, and routes globally with no overflow
   * - ``top_route_5.rst``
     - ``rtu_top``
     - read with the routed clock wires, the port budgets leave the L1 fill port short at both corners, since its
       registers are clocked early at SS and late at FF; the top reaches GDS on a two-pass trial route and its first
       sign-off run to reach timing, lvs and drc, in which functional-mode timing of the scan inputs is the worst setup
   * - ``top_ir_1.rst``
     - ``rtu_top``
     - the top's static drop comes from the abutted ray-state SRAMs' few M5-M6 vias and from M8 feeding the east and
       west strips sideways; SRAM straps across the abutted edges, denser over the ray-state SRAMs, and M8 at 5.4 um
       bring it to 1.25% on VDD and 1.05% on VSS in the same analysis
   * - ``top_route_6.rst``
     - ``rtu_top``
     - a clock pin over the middle channel and stronger leaf gates cut the insertion delay by 200 ps and leave no
       clock pin over the slew limit at the tree stage; the top routes to 12 violations in six router passes; the L1
       fill port's input budget cannot hold the hold buffers that the derates on the insertion ask for at FF
   * - ``top_route_7.rst``
     - ``rtu_top``
     - the L1 ports' registers leave clock gating and the fill port loads every cycle; input port registers on early
       roots with their hold cells at the ``D`` pins take the fill port out of the failing paths; the top reaches
       global route at -33.8 ps and -6.9 ps; neither the tree's estimate nor the global route shows the extracted
       clock's spread across the taps, so the taps are trimmed again in a route repair stage on extracted wires
   * - ``top_route_8.rst``
     - ``rtu_top``
     - with its port hold cells and their input nets kept from the resizer, the top places at +9.3 ps and builds its
       tree at -28.3 ps, but its global route ends at -294.9 ps and -71.5 ps: the fill queue's registers spread by
       over 200 ps on the routed clock, inside one tap, and the fill port's setup cannot be repaired on kept nets
   * - ``top_route_9.rst``
     - ``rtu_top``
     - routed on M4 to M7, the clock nets go round the west end's crowded gcells and tap 0 spreads by 266 ps; on M6
       and M7, with each root trimmed to its late registers and the early branches delayed from the global route's
       arrivals, every root lies within 8 ps of the tiles' registers and hold within 7 ps; what is left is at the
       L1 ports, whose pins the pin placer crowded into 50 um of the west edge
   * - ``tile_route_5.rst``
     - ``rtu_tile``
     - the tile's two M3 violations come from the ground strap's M3 via pads, 3 nm off the M3 track grid; the M5
       offset moves them onto the grid, at both levels
   * - ``top_route_10.rst``
     - ``rtu_top``
     - the L1 request port stage stands at its pins and every first register behind an input is clocked early; the
       crossbar's selects are registered and the fill queue's pop chooses last (RTL after freeze); a resistance-aware
       global route cuts the top's TNS before repair tenfold; ``rst_n`` cannot be registered at its pin (the shared
       reset), so it moves beside the clock pin; the node base's midway registers go to the spine's middle
   * - ``tile_route_8.rst``
     - ``rtu_tile``
     - the tile laid out again for the subnormal t-max and the scan checks in its views; a pin without access point
       stops the route repair, which now starts again with that pin's net; one BUFx2 delay buffer behind 14
       registers breaks the clock slew limit at sign-off, and the route repair resizes such buffers
   * - ``top_route_11.rst``
     - ``rtu_top``
     - the reset pipeline's first stages leave the early port branch, the placement stops on an unconstrained
       endpoint (there is none), and the global route's repair runs to its end for the first time since the ninth
       pass, at -30.1 ps on a scratch build; the build of record routes clean, a route ECO after the route repair
       takes it to -2.3 ps and -9.1 ps, and its sign-off passes drc and ir; flat timing finds 1.27 ns of slew at
       the far tiles' node pins that the tile's view does not see
