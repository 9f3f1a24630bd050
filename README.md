# Rajgir-RTU

Rajgir-RTU is the box-test and occlusion-refinement partition of a GPU ray traversal unit, built as an ASAP7 hard
macro at 1.0 GHz. It takes rays and configuration beats from the shader scheduler, walks each ray through a four-wide
BVH in bf16 with directed rounding, sends hit leaves to the triangle unit over a credit link, and returns the closest
hit. Twelve copies of one hardened tile (`rtu_tile`) hold four rays each with their register file, box tester and short
stacks. The top (`rtu_top`) holds the node buffer (eight 256x128 SRAMs), ray state (four 128x64), stack spill (two
256x64), the spine that feeds the tiles, and the scheduler, L1 and triangle links.

![Top after placement: node buffer at the west end, two rows of six tiles around the spine, ray state and spill at the east end](runs/rtu_top_place.png)

**The design is not signed off.** In the first pass to GDS, the tile went through a trial detailed route of two
router passes (its full route did not converge in the time of the pass), final, GDS and a full `signoff run`, which
fails (see the last row). The top was placed and its clock tree built, and its global route stopped with 17
overflows where the west end meets the spine, so the top has no GDS and no full sign-off run yet. The top's clock
tree spreads its registers over 446 ps, and that spread is the cause of its timing misses and of the hold buffers
that crowd the west end (runs/top_route_2.rst). The RTL is not frozen: the same record lists the port changes that
this pass asks for.

## Targets and measured results

Figures from the bench rest on the RTL. Flow figures are at the slow corner (setup) and the fast corner (hold) with
placement or global-route parasitics, and the top's rest on the tile's timing views and the SRAMs' typical views, so
they are estimates. The tile's sign-off figures are from extracted parasitics of a trial route that still has router
violations. "Not measured" means that the stage that gives the figure has not run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, `bench_node_tests_per_kcycle` | at least 1,500 | 1,516 | ca6db3c, `signoff run signoff/rtu_top.toml --only lock,design,bench,mutants` (`tb_mutants`) |
| Bench runs | all pass, 12 runs, 40 s | 12 of 12 pass, 17.4 s | same run |
| Mutants, general and control | 85% and 70% | 96.7% (29 of 30) and 75% (15 of 20); the six left are equivalent at the ports (runs/mutants_2.rst) | same run |
| Coverage, lines and branches | 90% each | 99.4% and 98.5% | a274671, `--only lock,design,bench,coverage,mutants` |
| Read to push | at most 14 cycles | 14 by the pipeline (plan, Pipeline and latency); 22 cycles from a root fill to its child's request at the ports | 71afc73, workload run |
| Refine seen by the next cycle's reads, no node beyond t-max requested | shown by the bench | `refine` run passes | ca6db3c |
| Tile setup at SS after placement (R13) | WNS -50 ps or better | +18.3 ps | `tile_place_2`, repeated exactly by the rebuild at bc1818d |
| Top setup at SS after placement (R13) | WNS -50 ps or better | +16.1 ps (bc1818d), +2.3 ps with the shared FIFO and the routed-tile views | `top_place_4`, `top_final_1` |
| Tile after clock tree | setup and hold met, port registers within 30 ps of their mean | setup +1.3 ps, hold +4.7 ps; every register within -29.9 to +21.5 ps of the mean arrival, port registers -11.5 to +14.8 ps | de35feb, `tile_route_2` |
| Tile after global route | setup and hold met, no overflow | setup -10.1 ps, hold +6.2 ps, no overflow | de35feb, `tile_route_2` |
| Tile detailed route | no violation | 9,437 router violations after a trial route of two passes; the full route was stopped at 7,739 in its fourth pass, over half of them under the `cmd_` and `node_` pins | ae3218f, `tile_route_2` |
| Tile timing at sign-off, extracted, 5% OCV | setup and hold met in both modes at SS, TT and FF | setup -29.4 ps at SS (22 endpoints from the `node_data` port registers), hold met everywhere (+1.6 ps at FF); skew 56.1 ps, port skew 15.3 ps | 8843292, `signoff run signoff/rtu_tile.toml` (`tile_signoff_1`) |
| Top after clock tree | setup and hold met | setup -263.3 ps, hold -343.5 ps after 9,096 hold buffers; registers from -206.6 to +239.8 ps of the mean arrival, traced to the trunk and the gated branches | de35feb, `top_route_2` |
| Top global route overflow (R12) | none in the spine | 0 on every layer with the first netlist and no tree (`top_route_1`, ce34f46); 17 after the tree and its hold buffers, all where the west end meets the spine, and global route stopped there | de35feb, `top_route_2` |
| Tile utilization | 58% at the start | 52.2% at floorplan, 56.3% placed, 62.2% final | `make check-floorplan-figures` on `tile_route_2` (8843292) |
| Plain channels between tiles | at most 10 um | 4.33 um | `make check-floorplan-figures` on `top_route_2` (8843292) |
| SLVT share | at most 25% per level | tile 20.4% after global route, top 17.3% after the clock tree | `make check-vt-share` on `tile_route_2` and `top_route_2` (de35feb) |
| Tile size | about 26,000 cells (estimate) | 58,545 cells synthesized, so the plan was corrected | `tile_place_2`, runs/synthesis_sizes.rst |
| Top size, own logic | about 16,000 cells (estimate), 48,000 at the size check | 65,493 cells synthesized (open) | f7ecf5f |
| Four-state reset, control outputs known after reset | no unknown | known in all 100 cycles at both levels | `make check-xprop` and its self-test at de35feb |
| Scan shift through every chain | every chain intact | routed tile: 4 x 2,193 flops intact; top: 16 x 7,571 intact when placed, the routed top not measured | `make check-scan-tile` on `tile_route_2` (8843292); `check-scan-top` on `top_place_4` |
| Idle power, standard cells, every tile drained | at most 15% of full load | 8.4% (15.7 of 187.8 mW) with both clock trees, on the top after its tree and the tile after global route, placement parasitics, so an estimate | `make check-idle-power` on `top_final_1` and `tile_route_1` (f51950b) |
| Static IR, 0.5% in a tile and 1.5% at the top | within the shares | tile 0.048% (0.33 mV) at sign-off; top not measured | 8843292, `tile_signoff_1` |
| Hold at FF and skew across the hierarchy (100 ps), flat timing | met | not measured: the top has no routed netlist | |
| CI, `.ci/run` on a clean checkout with an empty HOME | passes, about 20 minutes | passed in 17 minutes beside the tile's sign-off run | 000b8c3 |
| Sign-off | `SIGNOFF PASS` at both levels | tile: `SIGNOFF FAIL` on slack, rtl, gatesim, mutants, routing, drc, lvs and record; power (2.31 mW on the workload) and static drop (0.048% against the tile's 0.5%) pass; every other check passes, and structure passes since the tied outputs are listed (`--only structure`). Top: not run, since it has no final database | 8843292, `tile_signoff_1` |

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
runs again only when the content of its scripts or of the stages before it changes. `ROUTE_ITERATIONS=N` stops the
detailed router after N passes for a trial route, which keeps its violations and is keyed apart from a full route, and
`ALLOW_CONGESTION=N` lets the top's global route keep the overflow left after N extra iterations, keyed the same way.

CI aims at 20 minutes. Its last run on a clean clone (919f726, with an empty HOME and four sign-off jobs beside two
flow runs) passed in 35 minutes, most of them in the bench, coverage and mutants on the frozen RTL.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off),
OpenROAD (with its timer `sta`, which writes the routed levels' timing views and runs flat timing and idle power) and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, Python 3 with the `klayout` module (`$PYTHON_EXE`), and GNU make.
