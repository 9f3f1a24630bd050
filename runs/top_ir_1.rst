Top static drop, first diagnosis
================================

The top's sign-off run on ``top_route_5`` measured a static drop of 2.47% on VDD (17.3 mV of 0.7 V) and 1.97% on VSS
against the top's share of 1.5% (10.5 mV). This record is a diagnosis in scratch OpenROAD sessions, with no change to
the flow yet. The grid of the sixth pass is still the one measured here.

What was run
------------

We reran the drop analysis (PDNSim ``analyze_power_grid``) on a copy of the routed ``6_final`` database with the
instance powers, layer resistances and bump feed points that the sign-off run used. Its VDD voltage file came out
identical to the sign-off's, so the scratch setup reproduces the figure. VSS was not rerun, and its sign-off result
was read instead.

.. list-table:: VDD drop of the routed fifth pass
   :header-rows: 1

   * - Place
     - Drop (mV)
   * - ray-state SRAMs ``g_macro_1``, ``_0``, ``_2``, ``_3`` (x = 949.5 um)
     - 17.28, 16.71, 15.13, 13.37
   * - cells at the east edge (966.4, 193.6 um)
     - 15.05
   * - cells at the west edge (9.3, 149.9 um)
     - 14.28
   * - node buffer ``g_bank_0`` ``g_macro_1``
     - 10.59
   * - spill ``g_macro_0``
     - 10.51

Each SRAM counts with the power of its Liberty model on the workload plus the specification's figure, so a 128x64 or
256x64 SRAM draws 4.02 mW and a 256x128 5.33 mW in this analysis, not 1.2 and 2.5 mW.

Cause
-----

The four ray-state SRAMs are abutted in one column of 16.7 by 86.4 um and draw about 23 mA between them, twice the
current density of the spill SRAMs. Each reaches the grid through 112 M4-M5 vias but only 16 M5-M6 vias, at 0.36 mA
each on average and 0.68 mA at most (0.18 mA at the spill SRAMs). Estimated from the segment currents and resistances,
the drop inside the footprint is up to 4 mV in the M5-M6 vias, about 3.5 mV along M6 from the nearest M7 strap, 2 to
3 mV on M5 and 2.8 mV along the M4 bar to its middle, where the solver draws the SRAM's current.

The rest is fed sideways. The last VDD strap on M9 is at x = 938.08 um and the first at x = 38.08 um, so the cells
and SRAMs within 20 to 38 um of either edge take their current along M8 (about 4 to 6 mV on one strap) and M7. VSS has
M9 straps at x = 13.08 and 963.08 um over those strips, which is why its drop is lower.

Trial change
------------

A scratch grid with M8 straps at 10.8 um instead of 21.6 um and M5 straps of the SRAM grid at 2.7 um, joined to M6,
was built on a copy of the routed database and analysed the same way:

.. list-table::
   :header-rows: 1

   * - Place
     - VDD before (mV)
     - VDD after (mV)
     - VSS after (mV)
   * - whole top
     - 17.28 (2.47%)
     - 13.26 (1.89%)
     - 9.85 (1.41%)
   * - ray-state SRAMs
     - 13.37 to 17.28
     - 9.85 to 13.26
     - 7.85 to 9.85
   * - east and west edge cells
     - 15.05, 14.28
     - 10.32, 9.93
     - 6.83, 6.65
   * - spill, node buffer
     - 10.51, 10.59
     - 6.55, 6.61
     - 5.51, 4.92

VDD still misses 1.5%. pdngen stops the SRAM grid's M5 straps 2.2 to 2.7 um short of every edge where two ray-state
SRAMs abut, and removes the core's M5 straps over the SRAMs and their halo, so 6 or 7 of the 28 VDD bars of each inner
SRAM get no via. The two SRAMs with both ends abutted are the worst. The change also takes M5 tracks over the SRAMs
(9.2% blocked today, about 15 to 17% after), where the node buffer's west end already routes 494 signal tracks on M5.
The same run gives the 218 ``PDN-0110`` warnings of today's grid (no via between an SRAM's M4 bar and M5 at x = 28.5
um) no more.

Not done: the change was not run at the flow's own grid stage, routed, checked for DRC or timed, and per-via currents
after it were not written. The next grid change must bring the SRAM straps across the abutted edges and give the
east and west strips an M9 VDD strap or a denser M8, and is then judged by the same scratch analysis before a pass.
