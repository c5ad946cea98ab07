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

![rast_top routed, cells coloured by unit](runs/top10_units.png)

The routed top of run top-10 (533.952 x 222.480 um), with routing hidden and each unit's cells in a colour of
their own: the SRAM columns and the input unit in the west, the ring and counters in the channel between tile
columns 0 and 1, the eight tiles in two rows about the spine, the merge in the centre column, and the output
FIFO along the east edge.

**The design is not signed off.** The specification, the model, the RTL and the bench are complete, and the
bench meets the throughput and latency targets. The lane tile is signed off: run lane-10 rebuilt it from the
checkout (commit 75c96ce, 2 h 16 min on 8 threads) and its sign-off run at commit 8586ea3 reads SIGNOFF PASS,
27 checks passed, with +5.3 ps of setup at SS and +3.7 ps of hold at FF (`runs/lane10.rst`).

The top was built once against those tile views (run top-10, commit 8586ea3, `runs/top10.rst`): placement,
a clock tree balanced by the project's own post-tree step (`runs/clock_trial.rst`), global routing without
overflow, and detailed routing that converged to no violation in seven passes (1 h 28 min on 12 threads), as
top-9's did. It is not signed off. Its sign-off run (`build/top_signoff`, 70 minutes) passes `clocks` (port
skew and clock slew), `routing`, `drc` and the shorts of `lvs` for the first time, and fails `grid`, `macros`,
`ir` and the opens of `lvs` (the four SRAMs of bank 1 are off the supply grid), `slack` (setup -46.2 ps at SS on
20 endpoints after the ECO; hold -5.6 ps at FF and -33.2 ps in shift from `rst_n`), and `electrical` (51 pins
over the slew limit at SS, most on the unbuffered `test_mode` net). The grid and `test_mode` causes have fixes
in the flow, and the shift hold an exception with its reason, that no top run has built yet; the setup loss
comes from long clock wires of the tree's fifth level, which the balancing does not yet treat. The run's
`exceptions` failure came from an edit of the shift constraints while it ran, and `record` from comparing with
top-4's recorded figures.

RTL freeze was declared at commit 1c56c9b: the tile is 105.03 um square and the top die 533.952 um by
222.480 um. Two top-level changes followed at a174f80 for placed timing, and one in the tile at e835ae0 for the
register check, each with its report (see the RTL freeze section of the specification). None of them changes a
port, a register's function or a cycle count.

## Targets and results

Figures come from the commit and run named in each row. Runs are listed in `runs/runs.rst`. Lane-10 was
built at commit 75c96ce and signed off at 8586ea3 (figures equal to lane-9's, commit e835ae0); top-10 was
built at commit 8586ea3 (top RTL of a174f80). Top figures rest on tile views and the typical-only SRAM model
and are estimates until the top is signed off.

| target | specification | measured | run |
|---|---|---|---|
| sustained primitives, at most two quads each | at least 2.0 per clock | 2.000 | bench `test=workload`, a174f80 |
| sustained quads, more than two quads each | at least 4.0 per clock | 4.000 | bench `test=quads`, a174f80 |
| latency, input handshake to first quad, idle block | at most 18 clocks | 17 | bench `test=latency`, a174f80 |
| single enabled lane | about 0.4 to 0.5 primitives per clock | 0.502 | bench `test=masks`, a174f80 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | a174f80 (`build/s3_mutants`) |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | a174f80 (`build/s3_mutants`) |
| core clock at SS, 5% OCV, 30 ps uncertainty | slack at least 0 at sign-off | tile +5.3 ps (sign-off); top -46.2 ps (sign-off, 20 endpoints), -72.9 ps routed before the ECO | lane-10; top-10 |
| placed slack, both levels | at least -50 ps | tile -14.5 ps; top -0.4 ps, in flat timing with the routed tile -0.4 ps and the merge loop +21.1 ps | lane-7; top-4 |
| hold at FF | at least 0 | tile +3.7 ps (sign-off); top -5.6 ps (sign-off, 4 endpoints), -33.2 ps in shift | lane-10; top-10 |
| tile starting utilization | 58% | 57.7% | lane-7 floorplan |
| tile size | 46,920 cells, the plan corrected to the first synthesis (26,000 in the requirement) | 47,118 cells, 6,396.9 um² final cell area, 105.03 um square | lane-10 |
| top size | 21,437 standard cells, the plan corrected to the first synthesis (18,000 in the requirement) | 21,437 synthesized standard cells | top-4 |
| top outline | west-east width 2.4 times the height | 533.952 x 222.480 um (2.400) | top-4 floorplan |
| plain channels between tiles | at most 10 um | 9.96 to 9.98 um | top-4 floorplan |
| Vt mix after recovery | SLVT at most 25%, RVT at least 35% | tile 85.2% RVT, 14.5% LVT, 0.3% SLVT; top 80.0% RVT, 1.6% SLVT (79.6% and 1.8% final) | lane-10, top-10 (`make check-vt-lane`, `make check-vt-top`) |
| leakage recovery | a summary before and after, with timing | tile 0.272 to 0.216 mW at SS, setup +8.6 to +5.3 ps; top 1.306 to 1.259 mW at SS with tile and SRAM views, setup -72.9 ps before and after | lane-10; top-10 (flow's reports) |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.35% (sign-off); top not measured | lane-9 |
| routing layers | tile M1 to M5, top M1 to M7, M8 and M9 for power | tile routed on M2 to M5; top on M2 to M7 (1,096,371 um at global route, no marker left) | lane-10; top-10 |

## Closed and open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), integration notes (`doc/integration.rst`) and
  design review (`doc/design_review.rst`, DR-1 to DR-31).
- Bit-exact Python model with hand-worked tests, and the generated bench vectors.
- RTL of every unit at full size, and a self-checking bench of eleven runs that passes, with a four-state
  simulation of the top and a bench of two engines on one ring. Mutants and coverage pass their bars.
- RTL freeze, with the outlines above.
- The tile, signed off: routed to GDS with leakage recovery, a last repair stage and hand-off views (LEF, slow,
  fast and typical Liberty, netlist, SPEF, SDC, GDS) built by `make`, and SIGNOFF PASS on lane-9
  (`runs/lane9.rst`) and again on lane-10, rebuilt from the checkout (`runs/lane10.rst`). Scan shift passed
  through both of its routed chains (lane-9).
- The top's detailed routing on the changed floorplan: converged to no violation in seven passes in top-9 and
  top-10 (`runs/top9.rst`, `runs/top10.rst`).
- One build: top-10 was placed, routed and signed off against the views of the tile that the same checkout
  built (lane-10).
- Port skew after the tree: the balancing step holds the 1,829 port registers within -33.7 / +43.5 ps of their
  mean at SS with placement parasitics (top-10, trial script), against 107 ps between extremes after top-8's
  tree; no hold buffer on an SRAM pin.
- The top's hand-off views (`make views-top`) and the hand-off folder with read-back and manifest
  (`make handoff`), run on copies of top-4 and lane-9.
- The project's own checks (`checks/`): scan shift, flat timing, Vt mix and leakage, floorplan figures; each
  was seen to fail on a bad input. Flat timing now annotates every driver, and its top-only paths agree with
  sign-off's within 0.01 ps on top-4.
- The measurement of the crossing of the spine and the centre column (`flow/rast_top/crossing.py`), its review
  (DR-23 to DR-31) and the changed floorplan, through global routing without overflow (top-8, top-9).
- The causes of two flow workarounds: the ECO's flavour-swap setup repair crashed in a router callback of an
  ECO session that has no routes loaded, and the script's own swap loop now does that work (top-4 copy: -59.8
  to -20.6 ps); the antenna repair after global routing needs a default via on every layer, and the repair
  after detailed routing stands in for it.
- CI (`.ci/run`, which calls `make ci`).

Open (each miss also stands in `signoff/pending`):
- The top's sign-off (top-10): the SRAMs of bank 1 off the supply grid (fixed in `flow/rast_top/pdn.tcl`, not
  built), setup -46.2 ps at SS after the ECO from slow clock wires of the tree's fifth level (cause measured, not
  fixed), hold -5.6 ps at FF, hold -33.2 ps in shift from `rst_n` (waived in the shift constraints with its
  reason, not yet re-run), and 51 pins over the slew limit, most on the unbuffered `test_mode` net (fixed in
  `flow/rast_top/pre_resize.tcl`, judged at placement only).
- Hold buffers: about 5,200 after the tree in top-10, 2,400 of their chains on scan inputs and 500 on the west
  input register; the cap of 35% stays.
- Flat timing of top-10 with lane-10: setup -101.4 ps (the merge loop into `u_lane0` at -80.2 ps) and hold
  -15.4 ps. Scan shift (21 chains) and the floorplan figures pass on top-10; its Vt check meets the mix targets
  but fails on the final database's timing.
- Release 1.0 and the Vt and leakage summary of a signed-off build.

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
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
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
| `make final-lane`, `make final-top` | one level through routing, leakage recovery, the last repair and GDS under `build/`; `place-lane`, `cts-lane`, `route-lane`, `recover-lane`, `eco-lane` and the top's stages stop earlier |
| `make picture-top`, `make picture-congestion` | the top with each unit's cells in a colour of its own, and the global-route usage of one window (by default the crossing) with the detailed-route markers |
| `make views-lane` | the tile's LEF, its slow, fast and typical Liberty (one corner a session), netlist, SPEF, SDC and GDS |
| `make views-top` | the top's LEF, its slow, fast and typical Liberty (one corner a session), netlist, SPEF, the SDC of both modes and GDS |
| `make handoff` | both levels' views in `build/handoff`, each read back in OpenROAD and KLayout, then a manifest of sizes and SHA-256 |
| `make signoff-lane`, `make signoff-top` | the sign-off command on one level |
| `make checks` | scan shift simulation of every chain, flat timing of the top, Vt mix and leakage of both levels, floorplan figures |
| `make xcheck`, `make ring-chain` | the four-state simulation, and two engines on one register ring |
| `python3 -m pytest tests/test_model.py` | hand-worked cases of the reference model |
| `python3 tests/gen_cases.py --check` | regenerates the bench vectors and compares them with `tests/cases/` |

`build/` should be a link to a folder outside the checkout, so that long results survive a clean clone.
