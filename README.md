# Rajgir-RTU

Rajgir-RTU is the box-test and occlusion-refinement partition of a GPU ray traversal unit, built as an ASAP7 hard
macro at 1.0 GHz. It takes rays and configuration beats from the shader scheduler, walks each ray through a four-wide
BVH in bf16 with directed rounding, sends hit leaves to the triangle unit over a credit link, and returns the closest
hit. Twelve copies of one hardened tile (`rtu_tile`) hold four rays each with their register file, box tester and short
stacks. The top (`rtu_top`) holds the node buffer (eight 256x128 SRAMs), ray state (four 128x64), stack spill (two
256x64), the spine that feeds the tiles, and the scheduler, L1 and triangle links.

![Top after placement in top_route_4: node buffer at the west end, two rows of six tiles around the spine, ray state and spill at the east end](runs/rtu_top_place.png)

**The design is not signed off.** The RTL is frozen at 4bb8311 (runs/rtl_freeze.rst). The tile has been routed in
six router passes and taken through final, GDS and a full `signoff run` twice, the second time from a clean checkout,
with the same figures: 25 checks pass, timing is met at sign-off (setup +5.3 ps, hold +1.9 ps), and routing is open on
2 router violations that the route repair stage has not cleared yet (runs/tile_route_4.rst). The top reached final
and GDS in its third pass on a trial route of two router passes (5,144 violations left). Its first full sign-off run was
cut off with its machine, and every top check not passed or not reached is listed in `signoff/pending`
(runs/top_route_3.rst). Since then the top's scan chains end on a flop behind a gate with `scan_en`, and the bench's
reset checks no longer count shift cycles, which cleared the gatesim failure on a scratch netlist
(runs/top_scan_out.rst). The top rebuilt with these changes placed and built its tree as before (setup -86.3 ps and
hold -13.5 ps after the tree, with 2,984 hold buffers against 4,570) and routed globally with no overflow; its setup
repair after global route reached -10.5 ps, and its hold repair, which can cost setup again, was still at -54.2 ps on
the fill port when the session ended (runs/top_route_4.rst). Skew across the hierarchy (202.3 ps routed, against 100 ps) comes mostly from the top's own
register tree, which is the next work, with the top's setup at the L1 port and the bank arbitration.

## Targets and measured results

Figures from the bench rest on the RTL. Flow figures are at the slow corner (setup) and the fast corner (hold) with
placement or global-route parasitics, and the top's rest on the tile's timing views and the SRAMs' typical views, so
they are estimates. The tile's sign-off figures are from extracted parasitics of a route that still has 2 router
violations. "Not measured" means that the stage that gives the figure has not run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, `bench_node_tests_per_kcycle` | at least 1,500 | 1,504 (1,516 before the fill port register) | 1c141f0, `make function` in the CI run on a clean clone |
| Bench runs | all pass, 12 runs, 40 s | 12 of 12 pass, 18.6 s of simulation | same run |
| Mutants, general and control | 85% and 70% | top's configuration 96.7% (29 of 30) and 75% (15 of 20); tile's 96.7% and 95% (19 of 20) | same run; tile: `signoff run signoff/rtu_tile.toml` on the f2fa7c1 build (`signoff_tile_4`) |
| Coverage, lines and branches | 90% each | 99.9% and 99.2% | 1c141f0, same run |
| Read to push | at most 14 cycles | 14 by the pipeline (plan, Pipeline and latency); 23 cycles from a root fill to its child's request at the ports | 919f726, workload run |
| Refine seen by the next cycle's reads, no node beyond t-max requested | shown by the bench | `refine` run passes | 919f726 |
| Tile setup at SS after placement (R13) | WNS -50 ps or better | +44.4 ps | 4bb8311, `tile_route_3` |
| Top setup at SS after placement (R13) | WNS -50 ps or better | +3.5 ps | f2fa7c1, `top_route_4` |
| Tile after clock tree | setup and hold met, port registers within 30 ps of their mean | setup +0.2 ps, hold +4.6 ps; registers -29.7 to +22.6 ps of the mean, port registers -13.8 to +16.5 ps | 4bb8311, `tile_route_3` |
| Tile after global route | setup and hold met, no overflow | setup +18.7 ps (repaired to a 20 ps margin), hold +7.9 ps, no overflow | 4bb8311, `tile_route_3` |
| Tile detailed route | no violation | 2 M3 spacing violations against VSS after six router passes (23,289, 4,326, 3,290, 69, 2 after the passes) | 4bb8311, `tile_route_3` |
| Tile timing at sign-off, extracted, 5% OCV | setup and hold met in both modes at SS, TT and FF | met: setup +5.3 ps at SS, hold +1.9 ps at FF; port skew 17.7 ps of 50 | 3464332 (`signoff_tile_3`), repeated on the clean rebuild at f2fa7c1 (`signoff_tile_4`) |
| Top after clock tree | setup and hold met | setup -86.3 ps, hold -13.5 ps; registers -38.2 to +74.6 ps of the mean, port registers -14.7 to +47.9 ps; 2,984 hold buffers | f2fa7c1, `top_route_4` |
| Top global route overflow (R12) | none in the spine | none, after 16 extra iterations (`top_route_4`, f2fa7c1, repair not finished); in `top_route_3` none after 13, with setup -106.4 ps and hold -35.5 ps after repair | f2fa7c1 and e8dc519 |
| Tile utilization | 58% at the start | 52.7% at floorplan, 56.8% placed, 62.8% final | `make check-floorplan-figures` on `tile_route_3` |
| Plain channels between tiles | at most 10 um | 4.33 um | `make check-floorplan-figures` on `top_route_3` (5_1_route_global) |
| SLVT share | at most 25% per level | tile 21.1% final, top 14.8% after global route | `make check-vt-share` on `tile_route_3` and `top_route_3` |
| Tile size | about 26,000 cells (estimate) | 59,405 cells synthesized, so the plan was corrected | `tile_route_3`, runs/synthesis_sizes.rst |
| Top size, own logic | about 16,000 cells (estimate), 48,000 at the size check | 67,983 cells synthesized (open) | 1aa944e, `top_route_3` |
| Four-state reset, control outputs known after reset | no unknown | known in all 100 cycles at both levels | `make check-xprop` and its self-test at de35feb |
| Scan shift through every chain | every chain intact | routed tile: 4 x 2,193 flops intact; routed top: 16 chains of 7,626 or 7,627 flops intact | `make check-scan-tile` on `tile_route_3`; `make check-scan-top` on `top_route_3` final |
| Idle power, standard cells, every tile drained | at most 15% of full load | 10.71% (21.4 of 200.1 mW) on the routed tile of `tile_route_2` and the top after its tree, placement parasitics, so an estimate | `make check-idle-power` (POWER_ESTIMATE=top) at 78e99ab |
| Static IR, 0.5% in a tile and 1.5% at the top | within the shares | tile 0.050% (0.35 mV) at sign-off; top not measured | 3464332, `signoff_tile_3` |
| Setup at SS, hold at FF and skew across the hierarchy (100 ps), flat timing | met | setup -868.5 ps (scan outputs in functional mode, since gated by `scan_en`; -344 ps on functional paths), hold -20.8 ps, skew 202.3 ps at SS and 121.0 ps at FF; an estimate after the top's tree gives 181.3 ps of skew, 123.5 ps of it among the top's own registers | `make check-flat-timing` on `top_route_3` final (trial route) and `tile_route_3`; estimate in runs/top_scan_out.rst |
| CI, `.ci/run` on a clean checkout with an empty HOME | passes, about 20 minutes | passed in 24 minutes with three sign-off jobs beside a detailed route | 1c141f0 |
| Sign-off | `SIGNOFF PASS` at both levels | tile: `SIGNOFF OPEN`, 25 checks pass and routing is open (2 router violations); power 2.25 mW on the workload, static drop 0.050% against 0.5%. Top: the first full run was cut off; structure and equiv passed after their configuration fixes; gatesim failed on the final netlist in the reset test, from a bench error since corrected (24 of 24 on a scratch netlist after the tree); slack, routing, drc, lvs and the layout checks not reached | f2fa7c1, `signoff_tile_4`; top at 22bbcc6, `top_route_3`, and runs/top_scan_out.rst |

Open items are listed in `signoff/pending` and in the run records.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic of the box test, the pipeline, sizes, floorplan, clocking and
  constraint budgets.
- `doc/interface.rst`: ports, packets, configuration registers and the ordering of requests that meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the runs table (`runs.csv`) and a record of each run that decided something.

## Test command

    .ci/run

It checks that the tools are installed and runs `make ci`: the model tests, RTL lint, the unit benches of the box
tester, reciprocal, tile and top, `signoff run signoff/rtu_top.toml --only lock,design,bench,coverage,mutants` (`make
function`, with coverage since the RTL freeze), the tile flow
through global placement with the floorplan and scan check and its fault test, and `signoff run --early` on both
levels.

Other targets: `make model` (tests and case regeneration), `make bench`, one target per flow stage (`make tile-synth`
... `tile-place`, `tile-cts`, `tile-route-global`, `tile-route`, `tile-final`, `tile-gds`, `tile-views`, and the same
`top-` stages, `top-views` included), `make check-tile`, `make check-top`, and the project's own checks (`check-scan-tile`, `check-scan-top`,
`check-xprop`, `check-flat-timing`, `check-vt-share`, `check-floorplan-figures`, `check-idle-power`, each with its
self-test). `make signoff` builds both levels to GDS, runs `signoff run` on each and then every own check. A stage
runs again only when the content of its scripts or of the stages before it changes. `TILE_ROUTE_ITERATIONS=N` and
`TOP_ROUTE_ITERATIONS=N` stop each level's detailed router after N passes for a trial route, which keeps its
violations and is keyed apart from a full route (an empty value routes until the router is done). They default to 5
and 1, the trial routes of the last pass, so `make signoff` rebuilds what the records show. `ALLOW_CONGESTION=N` lets
the top's global route keep the overflow left after N extra iterations, keyed the same way.

CI aims at 20 minutes. Its last run on a clean clone (1c141f0, with an empty HOME and three sign-off jobs beside a
detailed route) passed in 24 minutes, most of them in the bench, coverage and mutants on the frozen RTL.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off),
OpenROAD (with its timer `sta`, which writes the routed levels' timing views and runs flat timing and idle power) and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, Python 3 with the `klayout` module (`$PYTHON_EXE`), and GNU make.
