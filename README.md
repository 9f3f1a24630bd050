# Rajgir-RTU

Rajgir-RTU is the box-test and occlusion-refinement partition of a GPU ray traversal unit, built as an ASAP7 hard
macro at 1.0 GHz. It takes rays and configuration beats from the shader scheduler, walks each ray through a four-wide
BVH in bf16 with directed rounding, sends hit leaves to the triangle unit over a credit link, and returns the closest
hit. Twelve copies of one hardened tile (`rtu_tile`) hold four rays each with their register file, box tester and short
stacks. The top (`rtu_top`) holds the node buffer (eight 256x128 SRAMs), ray state (four 128x64), stack spill (two
256x64), the spine that feeds the tiles, and the scheduler, L1 and triangle links.

![Top after its final stage in top_route_11b: node buffer at the west end, two rows of six tiles around the spine, ray state and spill at the east end](runs/rtu_top_final.png)

**The design is not signed off.** The tile is: laid out again for the subnormal t-max mend and the scan checks in
its views, it routes with no violation and its own sign-off run gives `SIGNOFF PASS` (runs/tile_route_8.rst). The
top's eleventh pass (runs/top_route_11.rst) is routed, repaired on its routed wires by the route repair and a route
ECO, and taken to GDS and views, the first routed top since the seventh pass. Its sign-off (`signoff_top_7`, `SIGNOFF FAIL`) passes
drc and ir (1.25% against the top's 1.5%) for the first time, and is short on timing by -2.3 ps of setup at SS and
-20.5 ps of hold at SS on two input ports; the long spine nets still break the slew limit, and flat timing reads
-166.5 ps where one buffer drives three tiles' node pins with 1.27 ns of slew that the tile's view does not see.
`signoff/pending` lists every check of the top that is still open, with its figure, and `runs/` holds the history
of the passes.

## Targets and measured results

Figures from the bench rest on the RTL. Flow figures are at the slow corner (setup) and the fast corner (hold) with
placement or global-route parasitics, and the top's rest on the tile's timing views and the SRAMs' typical views, so
they are estimates. The tile's sign-off figures are from extracted parasitics of its
signed-off route. "Not measured" means that the stage that gives the figure has not run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, `bench_node_tests_per_kcycle` | at least 1,500 | 1,504 | f4ed4c5 with the bench of 56d013e, `make function` (`function_12`) |
| Bench runs | all pass | 15 of 15 items pass; `edges` holds the subnormal t-max cases, which fail on the RTL before the mend (`bench_subnormal_before`) | same run |
| Mutants, general and control | 85% and 70% | top's configuration 96.7% (29 of 30) and 75% (15 of 20), the same six survivors; tile's 96.7% and 95% | f4ed4c5, `function_12`; tile: `signoff_tile_9` |
| Coverage, lines and branches | 90% each | 99.9% and 99.2% | f4ed4c5, `function_12` |
| Read to push | at most 14 cycles | 14 by the pipeline (plan, Pipeline and latency); at the ports, 22 or 23 cycles on an idle block from the edge that takes a root's fill to the first cycle with its child's request valid on `l1_req_valid` (23 in the workload run) | 919f726, workload run |
| Refine seen by the next cycle's reads, no node beyond t-max requested | shown by the bench | `refine` run passes on the RTL, and sign-off's gatesim passes it on the final netlists (`final/test=refine` from four starts; the tile in `signoff_tile_4`, the top in `signoff_top_2`) | 5796740 (`bench_9`); f2fa7c1; 54bc25b |
| Tile setup at SS after placement (R13) | WNS -50 ps or better | +24.3 ps | 6ceeb6d, `tile_route_8` |
| Top setup at SS after placement (R13) | WNS -50 ps or better | +36.3 ps | 7857b34, `top_route_11b` |
| Tile after clock tree | setup and hold met, port registers within 30 ps of their mean | setup +2.2 ps, hold +3.6 ps; port registers -14.6 to +14.7 ps of the mean; 32 other registers up to 47.6 ps late | 6ceeb6d, `tile_route_8` |
| Tile after global route | setup and hold met, no overflow | setup +10.8 ps (-71.4 ps before the stage's repair), hold +7.7 ps, no overflow | 6ceeb6d, `tile_route_8` |
| Tile detailed route | no violation | none: six router passes (22,615, 3,765, 2,726, 266, 133, 62), and the route repair, on its second start, cleared the 62 | 6ceeb6d and 3676270, `tile_route_8` |
| Tile timing at sign-off, extracted, 5% OCV | setup and hold met in both modes at SS, TT and FF | met: setup +8.3 ps at SS, hold +1.5 ps at FF; port skew 14.4 ps of 50; clock slew 51.8 ps of 60 | aa9545f, `tile_route_8b` build, `signoff_tile_9` (runs/tile_route_8.rst) |
| Top after clock tree | setup and hold met, clock pins within the 60 ps slew limit | setup -26.8 ps (`l1_req_ready` into five request registers), TNS -146.4 ps, hold +4.6 ps; the tiles' registers at 805.6 ps at SS; clock slew not measured on this tree | 7857b34, `top_route_11b` |
| Top global route overflow (R12) | none in the spine | none, after 32 extra iterations of a resistance-aware route; setup -147.7 ps before the stage's repair (`access_fill` into the rows' request registers) and -5.8 ps after it, hold +5.0 ps | 7857b34, `top_route_11b` |
| Top detailed route | no violation | none after five router passes (40,384, 5,720, 3,726, 148, 0); after the route repair and the route ECO, one M2 spacing violation at the edge of tile 6 is left in the router's report | 00f4abb, `top_route_11b_route`; 5f2c89b, `top_route_11b_eco` |
| Top after its route repair and route ECO, extracted | setup and hold met, no slew miss | setup -2.3 ps at SS (one endpoint), hold -9.1 ps at FF (five endpoints), 357 slew misses on long spine nets; the repair alone left -38.9 ps, -15.3 ps and 365 | 5f2c89b, `top_route_11b_repair_2` and `top_route_11b_eco` (runs/top_route_11.rst) |
| Tile utilization | 58% at the start | 63% final | `tile_route_8` (final stage report) |
| Plain channels between tiles | at most 10 um | 4.33 um | `make check-floorplan-figures` on `top_route_11b` (6_final) |
| SLVT share | at most 25% per level | tile 21.11%, top 14.91%, both final | `make check-vt-share` on `tile_route_8b` and `top_route_11b` |
| Tile size | about 26,000 cells (estimate) | 59,405 cells synthesized, so the plan was corrected | `tile_route_3`, runs/synthesis_sizes.rst |
| Top size, own logic | 64,000 cells planned, at most 96,000 at the size check | 56,959 cells at the size check, buffers and ties aside; 66,807 synthesized; passes | 99d253e synthesis, `signoff run --only lock,size` (`size_9`) |
| Scan enable, proof of the functional mode's false setup into `SI` | every `SE` and tile `scan_en` buffered from `scan_en`, `scan_in` reaching only `SI` | tile: 8,772 of 8,772 scan flops and 55 clock gates; top: 16,771 of 16,771 scan flops, 1,641 clock gates and 12 tiles; 16,819 `SI` and tile `scan_in` pins fed only by chain sources; the self-test's four faults caught | `make check-scan-enable` and `check-scan-enable-selftest` on `tile_route_8b` and `top_route_11b` final |
| Four-state reset, control outputs known after reset | no unknown | known in all 100 cycles at both levels | `make check-xprop` and its self-test at 54fa0ac |
| Scan shift through every chain | every chain intact | routed tile: 4 x 2,193 flops intact; routed top: 16 chains of 7,627 or 7,628 flops intact, each leaving through its `scan_en` gate | `make check-scan-tile` on `tile_route_8b`; `make check-scan-top` and its self-test at 2fe88c7 on `top_route_11b` final (`scan_top_3`; at 54fa0ac the check's walk stopped five chains at its bound of 16 cells) |
| Idle power, standard cells, every tile drained | at most 15% of full load | 13.90% (29.240 of 210.373 mW), both levels routed and extracted | `make check-idle-power` on `tile_route_8b` and `top_route_11b` final (`idle_routed_2`) |
| Static IR, 0.5% in a tile and 1.5% at the top | within the shares | tile 0.041% at sign-off; top 1.25% on VDD and 1.05% on VSS at sign-off, with the sign-off run's powers and bump feed points | aa9545f, `signoff_tile_9`; top 54fa0ac, `signoff_top_7` |
| Setup at SS, hold at FF and skew across the hierarchy (100 ps), flat timing | met | setup -166.5 ps at SS on the rows' `node_far_data_q` into tiles 5 and 11, through one BUFx5 that drives three tiles' pins with 1,267 ps of slew; hold -35.3 ps at FF on `sched_in_data` into `u_dispatch/beat_q`; skew 123.4 ps at SS (113.1 ps across tile boundaries) and 81.1 ps at FF (71.7 ps), against 318.7 and 235.6 ps in the sixth pass | `make check-flat-timing` on `top_route_11b` final and `tile_route_8b` (`flat_timing_4`) |
| CI, `.ci/run` on a clean checkout with an empty HOME | passes, about 20 minutes | passed in 11 min 4 s beside the top's sign-off; 7 min 52 s on an idle machine | 6128688 (`ci_22`); 00f4abb (`ci_20`) |
| Sign-off | `SIGNOFF PASS` at both levels | tile: `SIGNOFF PASS`, 28 groups passing and six not applicable; power 2.24 mW on the workload, static drop 0.041% against 0.5%. Top, eleventh pass: 22 groups pass (bench 15 of 15, gatesim 24 of 24, equiv, crossings, mutants, placement, grid, power, sdc, exceptions and macros among them), and drc and ir pass for the first time (static drop 1.25% on VDD and 1.05% on VSS against 1.5%), failing only on their stale pending rows, now removed. Its timer reports setup -2.3 ps at SS, hold -20.5 ps at SS and -9.2 ps at FF on two `sched_in_data` bits, slew over 0.32 ns on 343 pins at SS; the shift mode times the 48 paths into the tiles' `scan_in` pins. The run ends `SIGNOFF FAIL` with 22 groups passing and five open: slack, electrical, clocks (port skew 52.2 ps against 50, four lockup latches at 87.1 ps of clock slew at TT), routing (one M2 spacing marker) and lvs (12 shorts among `msg_data` bits); it was run without `--record` | tile: aa9545f, `tile_route_8b` build, `signoff_tile_9`; top: 54fa0ac, `top_route_11b` build, `signoff_top_7` (runs/top_route_11.rst) |

Open items are listed in `signoff/pending` and in the run records.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic of the box test, the pipeline, sizes, floorplan, clocking and
  constraint budgets.
- `doc/interface.rst`: ports, packets, configuration registers and the ordering of requests that meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: outline, pins, supplies and bumps, clock, port budgets, reset and scan for the chip that
  places the block, and what its figures rest on (as of `top_route_6`).
- `runs/`: the runs table (`runs.csv`) and a record of each run that decided something.

## Test command

    .ci/run

It checks that the tools are installed and runs `make ci`: the model tests, RTL lint, the unit benches of the box
tester, reciprocal, tile and top, `signoff run signoff/rtu_top.toml --only lock,design,bench,coverage,mutants` (`make
function`, with coverage since the RTL freeze), the tile flow through global placement with the floorplan and scan
check and its fault test, the self-test of the timing views' scan input check (`make check-views-selftest`), and
`signoff run --early` on both levels.

Other targets: `make model` (tests and case regeneration), `make bench`, one target per flow stage (`make tile-synth`
... `tile-place`, `tile-cts`, `tile-route-global`, `tile-route`, `tile-final`, `tile-gds`, `tile-views`, and the same
`top-` stages, `top-views` included), `make check-tile`, `make check-top`, and the project's own checks (`check-scan-tile`, `check-scan-top`,
`check-scan-enable`, `check-xprop`, `check-flat-timing`, `check-vt-share`, `check-floorplan-figures`, `check-idle-power`, each with its
self-test). `make handoff` writes the hand-off views of both levels (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF,
and the SDC of each mode) into `build/handoff` and reads each back. `make top-route-repair` runs the top's route
repair, an ECO on the routed database, and `make top-route-eco` runs it once more on its own result with the clock
left alone (the route ECO, which the final stage reads). `make signoff` builds both levels to GDS, runs `signoff run` on each and then every own check. A stage
runs again only when the content of its scripts or of the stages before it changes. `TILE_ROUTE_ITERATIONS=N` and
`TOP_ROUTE_ITERATIONS=N` stop each level's detailed router after N passes for a trial route, which keeps its
violations and is keyed apart from a full route (an empty value routes until the router is done). They default to 5
and 5, the routes of the last passes, so `make signoff` rebuilds what the records show. `ALLOW_CONGESTION=N` lets
the top's global route keep the overflow left after N extra iterations, keyed the same way.

CI aims at 20 minutes. Its last run on a clean clone (6128688, with an empty HOME beside the top's sign-off) passed
in 11 min 4 s; on an idle machine it took 7 min 52 s (00f4abb). The bench, coverage and
mutants and the tile's flow start first, and the top's early run goes beside the tile's flow.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off),
OpenROAD (with its timer `sta`, which writes the routed levels' timing views and runs flat timing and idle power) and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, Python 3 with the `klayout` module (`$PYTHON_EXE`), and GNU make.
