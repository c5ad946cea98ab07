# Kilcullen-RAST

Kilcullen-RAST rasterizes small primitives for one raster engine of a desktop GPU. It takes two 256-bit
primitive records per clock on its west port, tests each primitive's pixel centres against its three edges
and the scissor rectangle, interpolates depth per quad, and sends up to four 64-bit quad records per clock
east, in primitive order. It is hardened in ASAP7 at 1.0 GHz as the top level `rast_top`, which holds eight
instances of the lane tile `rast_lane` and eight `fakeregfile_128x64` two-port SRAMs. A register ring on its
own 100 MHz clock carries the scissor rectangle, the lane-enable mask, status and four event counters.

![rast_lane routed, cells coloured by unit](runs/lane_final.png)

The picture is the routed lane tile of run lane-7 (105.03 um square): the input queue along the south edge
where the bus pins are, setup and the block test across the middle, and the quad queue along the east edge
where the merge pins are.

**The design is not signed off.** The specification, the model, the RTL and the bench are complete, and the
bench meets the throughput and latency targets. The lane tile has been routed to GDS with setup met and hold
1.6 ps short at one endpoint, its leakage recovery and views are built, and its whole sign-off run fails on two
checks with two more open. The top has been placed, clock-tree
built and globally routed against tile views from an earlier build of the same RTL; it has not reached GDS. No
whole `signoff run` has passed at either level.

RTL freeze is declared at commit 1c56c9b: the tile is 105.03 um square and the top die 533.952 um by 222.480 um.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from commit 1c56c9b (RTL) unless a row says otherwise. Runs are listed in `runs/runs.rst`. Top
figures rest on tile abstracts and the typical-only SRAM model and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained primitives, at most two quads each | at least 2.0 per clock | 2.000 | bench `test=workload` |
| sustained quads, more than two quads each | at least 4.0 per clock | 4.000 | bench `test=quads` |
| latency, input handshake to first quad, idle block | at most 18 clocks | 17 | bench `test=latency` |
| single enabled lane | about 0.4 to 0.5 primitives per clock | 0.502 | bench `test=masks` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | mutants-5 |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | mutants-5 |
| core clock at SS, 5% OCV, 30 ps uncertainty | slack at least 0 at sign-off | tile +1.8 ps routed (extracted); top -19.2 ps after the tree, -99.6 ps at global route before repair | lane-7; top-2 |
| placed slack, both levels | at least -50 ps | tile -14.5 ps; top merge loop -8.4 ps flat, top overall -145.5 ps flat before repair | lane-7; top-2 |
| hold at FF | at least 0 | tile -1.6 ps (one endpoint, sign-off's reading); top +33.1 ps after the tree | lane-7; top-2 |
| tile starting utilization | 58% | 57.7% | lane-7 floorplan |
| tile size | 26,000 cells planned | 46,916 cells, 6,106 um² with scan flops, 105.03 um square | lane-7 |
| top outline | west-east width 2.4 times the height | 533.952 x 222.480 um (2.400) for the lane-7 tile | floorplan generator |
| plain channels between tiles | at most 10 um | 9.96 to 9.98 um | top-2 floorplan; generator with the lane-7 tile |
| Vt mix after recovery | SLVT at most 25%, RVT at least 35% | tile 82.6% RVT, 14.8% LVT, 2.6% SLVT; top not recovered | lane-7 |
| leakage recovery | a summary before and after, with timing | tile 0.708 to 0.273 mW at SS, setup +2.4 to +1.6 ps | lane-7 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile passed sign-off's ir check; top not measured | lane-7 |
| routing layers | tile M1 to M5, top M1 to M7, M8 and M9 for power | tile routed on M1 to M5; top set in its configuration | lane-7 |

## Closed and open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and design review (`doc/design_review.rst`,
  DR-1 to DR-22).
- Bit-exact Python model with hand-worked tests, and the generated bench vectors.
- RTL of every unit at full size, and a self-checking bench of eleven runs that passes, with a four-state
  simulation of the top and a bench of two engines on one ring. Mutants and coverage pass their bars.
- RTL freeze, with the outlines above.
- The tile routed to GDS with leakage recovery and hand-off views (LEF, slow, fast and typical Liberty,
  netlist, SPEF, SDC, GDS) built by `make`.
- The top's merge loop at placement: -8.4 ps in flat timing, with the loop's cells at SLVT.
- The top's global route without overflow.
- The project's own checks (`checks/`): scan shift through every chain of both levels (passed at placement),
  flat timing, Vt mix and leakage, floorplan figures; each was seen to fail on a bad input.
- CI (`.ci/run`, which calls `make ci`).

Open (each miss also stands in `signoff/pending`):
- The tile's sign-off (`runs/lane_full.rst`): 22 checks pass, including routing, DRC, LVS, IR, equivalence and
  the gate-level bench. Open are one hold miss of 1.6 ps at FF, 12 slew misses of 4 ps on the `scan_en` tree,
  a port skew of 60.7 ps against 50 on the free-running branch, and 117 registers whose next state the `rtl`
  check finds different from the RTL, not yet traced.
- The top with the routed tile: floorplan, placement, clock tree and routing again from the lane-7 views, then
  leakage recovery, GDS and the whole sign-off run (`runs/top_route.rst`).
- The gating of `quad_valid` and `prim_ready` by the synchronized reset misses by 100 to 145 ps before repair.
- The tile's cell count is 80% above the plan. The specification states the synthesized figure.
- The locked sign-off files give a planned size of 52,000 cells for the tile and 36,000 for the top, twice the
  requirement's 26,000 and 18,000. The project's own figures above are held to the requirement's numbers.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation model of the SRAM macro with its real two-port pins |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, the vector generator (`tests/cases/` holds its output) and the floorplan check |
| `checks/` | the project's own checks: scan shift, four-state simulation, flat timing, Vt mix, floorplan figures |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and hooks, floorplan and pin generators, scan stitching, timing and picture scripts |
| `designs/`, `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface and design review (reStructuredText) |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of this machine: OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit
(`$PDK_ROOT`), Yosys with its built-in slang reader, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off and is not part of this repository.

## Commands

The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | model tests, vector check, bench with mutants and coverage, four-state simulation, two chained engines; beside them the tile through global placement with its checks, its views, top synthesis, and early sign-off of both levels |
| `make signoff` | every level from the checkout to GDS, the sign-off command on both levels, and the project's own checks (hours) |
| `make final-lane`, `make final-top` | one level through routing, leakage recovery and GDS under `build/`; `place-lane`, `cts-lane`, `route-lane`, `recover-lane`, `eco-lane` and the top's stages stop earlier |
| `make views-lane` | the tile's LEF, its slow, fast and typical Liberty (one corner a session), netlist, SPEF, SDC and GDS |
| `make signoff-lane`, `make signoff-top` | the sign-off command on one level |
| `make checks` | scan shift simulation of every chain, flat timing of the top, Vt mix and leakage of both levels, floorplan figures |
| `make xcheck`, `make ring-chain` | the four-state simulation, and two engines on one register ring |
| `python3 -m pytest tests/test_model.py` | hand-worked cases of the reference model |
| `python3 tests/gen_cases.py --check` | regenerates the bench vectors and compares them with `tests/cases/` |

`build/` should be a link to a folder outside the checkout, so that long results survive a clean clone.
