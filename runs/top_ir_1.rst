Top static drop, first diagnosis
================================

The top's sign-off run on ``top_route_5`` measured a static drop of 2.47% on VDD (17.3 mV of 0.7 V) and 1.97% on VSS
against the top's share of 1.5% (10.5 mV). This record is a diagnosis in scratch OpenROAD sessions and the grid change
that followed from it. The sixth pass (``top_route_6``) was built with the grid measured here, before the change.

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

Second change
-------------

The SRAM grid now has no halo above and below, where the SRAMs of a column abut, and straps of its own on M5 over each
SRAM's full height with M5-M6 connections: 5.4 um apart on the node buffer and spill SRAMs, and 2.7 um apart on the
ray-state SRAMs, which have a grid of their own. M8 straps are 5.4 um apart (1.6 um wide, 1.1 um spacing) over the
whole die, since M8 carries no signals. M9 and the bump sites are unchanged (254 bumps, 124 on VDD and 130 on VSS).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - M5 tracks blocked over ray-state, spill, node buffer SRAMs, west end
   * - fifth pass
     - 17.28 mV (2.47%), ray-state ``g_macro_1``
     - 1.97% (sign-off run)
     - 9.2, 9.2, 9.2, 8.8%
   * - first trial
     - 13.26 mV (1.89%)
     - 9.85 mV (1.41%)
     - 14.8, 16.3, 16.8, 11.5%
   * - 2.7 um straps on every SRAM
     - 8.78 mV (1.25%)
     - 7.38 mV (1.05%)
     - 16.7, 17.0, 17.1, 11.7%
   * - 2.7 um on the ray-state SRAMs only (flow)
     - 8.78 mV (1.25%), ray-state ``g_macro_1``
     - 7.38 mV (1.05%), ray-state ``g_macro_2``
     - 16.7, 8.5, 8.6, 9.0%

The last grid keeps the node buffer's M5 tracks as they were, where 494 signal tracks cross the SRAMs, and only 17 of
the 348 M5 tracks over the ray-state column carry signal wire in the fifth pass. The worst cell on VDD is now 8.05 mV
at the west edge and 6.63 mV at the east edge (14.28 and 15.05 mV before), the node buffer and spill SRAMs at most
5.04 mV. Run with the grid stage's own commands on a copy of ``2_2_macros``, pdngen gives no warning where today's
grid gives 218 ``PDN-0110`` (no via between an SRAM's M4 bar and M5, at x = 28.5 um), both nets are connected, and
every M4 bar of the 14 SRAMs has M4-M5 vias (six on each ray-state bar, three on the others).

Not done: the grid has not been through a routed pass, DRC or the sign-off run, the analysis ran without the current
density output, and a coarser M8 with the halo change was not tried. The margin on VDD is 0.67 mV of the 1.5%.
