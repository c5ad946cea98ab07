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

![rast_top routed, cells coloured by unit](runs/top22_units.png)

The routed top of run top-22 (533.952 x 222.480 um), with routing hidden and each unit's cells in a colour of
their own: the SRAM columns and the input unit in the west, the ring and counters in the channel between tile
columns 0 and 1, the eight tiles in two rows about the spine, the merge in the centre column, and the output
FIFO along the east edge.

**The design is not signed off.** The specification, the model, the RTL and the bench are complete, and the
bench meets the throughput and latency targets, each of which is a pass condition of its run. The lane tile
is signed off: run lane-16 (`runs/top22.rst`), built from this checkout's flow at 41943c9 on a machine with AMD EPYC cores, reads SIGNOFF PASS (27 checks
passed, +5.28 ps of setup at SS, +3.68 ps of hold at FF), the same figures to the last digit as lane-13
(build-1 on a 2.0 GHz Xeon, `runs/build1.rst`), which passed the release bars too. Lane-14 and lane-15 (an
earlier EPYC machine, `runs/top20.rst`) differed from detailed routing on.

The top was built again from an empty build folder as run top-22 (`runs/top22.rst`, 48a0ce7, lane-16's views,
12 threads, 3 h 13 min to GDS). It routed with no violation left and read -11.82 ps of setup at SS and
-8.04 ps of hold at FF in the routed database (top-21: -52.79 and -24.42 ps), and -11.83 ps after the flavour
swaps. The hold ECO then met hold and output setup, but its slew repair grew the driver of
`u_lane1/head_pop[1]`, whose net came back from routing with three times its resistance, and setup fell to
-36.72 ps. Its sign-off (`signoff run --record`, 10 jobs, at 48a0ce7) reads SIGNOFF FAIL: `slack` is open at
-36.7 ps of setup at SS on the merge loop (4 endpoints, 0.059 ns in all) with hold met; `electrical` is open on
the two pops whose drivers the ECO grew (213.9 and 105.6 ps against the tile's 100); `clocks` fails at 59.2 ps
of port skew at SS on `u_merge.out_data[198]`, a port register through `scan_in[18]` that the flow's balancing
does not count, and whose pending row had been taken out after top-21's sign-off. The loop itself stood at
-9.8 ps before the hold ECO, and the pair `u_lane1`, `u_lane7` is 1.7 ps short in sum, so tile clock arrivals
alone cannot close it.

The earlier tops: top-21 (`runs/top21.rst`, `runs/top21_eco.rst`) signed off at -52.9 ps on the merge loop
with hold, output setup and port skew met after the hold ECO's first form; top-20 at -31.4 ps; top-17 at
-17.5 ps; top-18 read -2.33 ps in the flow's final report and its sign-off was lost with its machine.

Every check that fails stands on the pending list with its figure.

RTL freeze was declared at commit 1c56c9b: the tile is 105.03 um square and the top die 533.952 um by
222.480 um. Two top-level changes followed at a174f80 for placed timing, and one in the tile at e835ae0 for the
register check, each with its report (see the RTL freeze section of the specification). None of them changes a
port, a register's function or a cycle count. The port reset copies of bc195c3 and their removal at 6af5539
followed, each with its report there; top-17 and top-18 are built from the RTL of 6af5539. Two more top-level
changes in `rast_ring`, at fa21d36 and 8677c09, fix the commit handshake around a core reset: the core
acknowledges each commit request once, a commit loaded before a core reset is not repeated, and one pending
through the reset loads in the first clock after the release. The tile is unchanged; the top is built from
8677c09 (runs top-21 and top-22).

## Targets and results

Figures come from the commit and run named in each row. Runs are listed in `runs/runs.rst`. Lane-10 was
built at commit 75c96ce and signed off at 8586ea3, fe84fb2 and a694c6d; lane-12 was built at 5e11c06 and signed
off at db5c571 and 7c980c6 with the same figures; lane-13 was built and signed off at a765b65 (build-1) with
those figures again; top-17 was built at commit 7c980c6 and signed off at dd0a0e4; top-18 was built at 5135dc4
and 7d70855 and has no sign-off; top-21 was built at 8677c09 with the slew ECO of 1288091 and signed off at 3744417, and its last stages were run
again with the hold ECO of 9600e90 and signed off at that commit (top-21 ECO, `runs/top21_eco.rst`); lane-16 and
top-22 were built at 41943c9 and 48a0ce7 and signed off at 48a0ce7 (`runs/top22.rst`).
Top figures rest on tile views and the typical-only SRAM model
and are estimates until the top is signed off.

| target | specification | measured | run |
|---|---|---|---|
| sustained primitives, at most two quads each | at least 2.0 per clock (the run fails below it) | 2.000 | bench `test=workload`, mutants-9 at 375c06c |
| sustained quads, more than two quads each | at least 4.0 per clock (the run fails below it) | 4.000 | bench `test=quads`, mutants-9 at 375c06c |
| latency, input handshake to first quad, idle block | at most 18 clocks (the run fails above it) | 17 | bench `test=latency`, mutants-9 at 375c06c |
| single enabled lane | 0.5 primitives per clock on lanes 0 to 3, 0.4 on lanes 4 to 7 (the run fails outside 0.50 to 0.55 or 0.40 to 0.55) | 0.502 over 100 primitives on lane 2; 0.513 on each of lanes 0 to 3 and 0.413 on each of lanes 4 to 7, over 20 primitives | bench `test=masks`, mutants-9 at 375c06c |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | mutants-9: RTL of 8677c09 with the bench of 375c06c (`signoff run --only lock,design,bench,mutants,coverage`, `runs/bench_mutants.rst`) |
| coverage | 90% of lines and branches | 100% of lines (967), 100% of branches (278) | the same run as the mutants |
| core clock at SS, 5% OCV, 30 ps uncertainty | slack at least 0 at sign-off | tile +5.3 ps (sign-off); top -36.7 ps (sign-off of the latest top, 4 endpoints, 0.059 ns in all, the merge loop alone), -9.8 ps on the loop in the routed top before its hold ECO; top -52.9 ps (sign-off, 17 endpoints, 0.246 ns in all); top -17.5 ps (sign-off, 4 merge loop inputs of `u_lane7`, TNS -0.033 ns), -8.6 ps in flat timing; top -2.33 ps in the flow's final report (`u_lane1/head_pop[3]`, TNS -0.002 ns, no sign-off) | lane-16; top-22; top-21 ECO; top-17; top-18 |
| placed slack, both levels | at least -50 ps | tile -14.5 ps; top -0.4 ps, in flat timing with the routed tile -0.4 ps and the merge loop +21.1 ps | lane-7; top-4 |
| hold at FF | at least 0 | tile +3.7 ps (sign-off); top +2.7 ps (sign-off of the latest top); top +3.2 ps (sign-off of top-21 with the hold ECO of 9600e90); top -7.7 ps (sign-off of top-21 before its ECO was run again, one scan input from `scan_in[18]`); top +4.8 ps (sign-off, after the ECO's 11 hold buffers); top +3.57 ps in the flow's final report (9 buffers) | lane-16; top-22; top-21 ECO; top-21; top-17; top-18 |
| tile starting utilization | 58% | 57.7% | lane-7 floorplan |
| tile size | 46,920 cells, the plan corrected to the first synthesis (26,000 in the requirement) | 47,118 cells, 6,396.9 um² final cell area, 105.03 um square | lane-10 |
| top size | 21,437 standard cells, the plan corrected to the first synthesis (18,000 in the requirement) | 21,437 synthesized standard cells | top-4 |
| top outline | west-east width 2.4 times the height | 533.952 x 222.480 um (2.400) | top-4 floorplan |
| plain channels between tiles | at most 10 um | 9.96 to 9.98 um | top-4 floorplan |
| Vt mix after recovery | SLVT at most 25%, RVT at least 35% | tile 85.2% RVT, 14.5% LVT, 0.3% SLVT; top 80.6% RVT, 2.2% SLVT (final database) | lane-13, top-22 (`make check-vt-lane`, `make check-vt-top`) |
| leakage recovery | a summary before and after, with timing | tile 273.3 to 216.9 uW at SS, setup +8.5 to +5.3 ps (`doc/vt_leakage.rst`); top's own cells 562.9 to 362.9 uW at SS (`make check-vt-top`), setup -11.82 to -12.30 ps at SS, hold at FF -8.04 to -8.06 ps (the recovery stage's own report) | lane-13; top-22 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.35% (sign-off); top 1.21% on VDD and 1.44% on VSS (sign-off) | lane-13; top-22 |
| routing layers | tile M1 to M5, top M1 to M7, M8 and M9 for power | tile routed on M2 to M5; top on M2 to M7 (1,175,663 um at global route, 1,072,949 um routed, no marker left) | lane-10; top-17 |

## Closed and open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), integration notes (`doc/integration.rst`) and
  design review (`doc/design_review.rst`, DR-1 to DR-31).
- Bit-exact Python model with hand-worked tests, and the generated bench vectors.
- RTL of every unit at full size, and a self-checking bench of twelve runs that passes, `test_mode` included, with a four-state
  simulation of the top and a bench of two engines on one ring. Mutants and coverage pass their bars.
- RTL freeze, with the outlines above.
- The tile, signed off: routed to GDS with leakage recovery, a last repair stage and hand-off views (LEF, slow,
  fast and typical Liberty, netlist, SPEF, SDC, GDS) built by `make`, and SIGNOFF PASS on lane-9
  (`runs/lane9.rst`), lane-10 and lane-12, and on lane-13, built by `make signoff` from a clean clone of
  a765b65, where the release bars pass too and its scan shift, Vt check, floorplan check and the read-back of its
  hand-off views pass (`runs/build1.rst`); on lane-15, with its scan shift and Vt check (`runs/top20.rst`), and on lane-16, built from an empty folder
  (`runs/top22.rst`).
- The tile's Vt and leakage summary before and after recovery, from lane-15 (`doc/vt_leakage.rst`).
- The commit handshake around a core reset (fa21d36, 8677c09), swept by the bench run `core_reset`.
- The top's detailed routing on the changed floorplan: converged to no violation in top-9 to top-18
  (`runs/top9.rst`, `runs/top10.rst`, `runs/top11.rst`, `runs/top12.rst`, `runs/top14.rst`, `runs/top17.rst`,
  `runs/top18.rst`),
  with `drc` and `lvs` passing in the sign-off of top-12, top-14 and top-17.
- One build: top-17 was placed, routed and signed off against the views that lane-12's routed database wrote
  at b26eddc, the top from an empty build folder.
- Hold at the top: the hold ECO is a stage of the flow (`make hold-top`) and met hold at FF with 11 buffers
  on top-17 (four on top-14).
- The top's static drop: 1.23% on VDD and 1.44% on VSS (top-12), with a second M6 pair over each tile, where
  the tiles' own 0.12 um supply pins carried most of top-11's 2.37% (`runs/grid_trial.rst`).
- The routed setup loss: repair times wires with layer values taken from the top's own extraction
  (`runs/wire_calibration.rst`), and top-12's routed setup (-7.0 ps) is within 0.4 ps of its sign-off figure,
  against -71.7 ps routed in top-11. The merge loop and the bus to the far tiles meet setup.
- Hold through the tile's views: the fast view's clock-to-output arcs are the earliest arrival and no view
  carries the tile's own output load, so sign-off's hold and flat timing's agree within 0.05 ps on top-12
  (15 ps apart on top-11, `runs/hold_views.rst`).
- The top's supply grid: every SRAM and tile supply pin reaches VDD and VSS (sign-off `grid`, `macros` and the
  opens of `lvs` pass on top-11, and `grid` and `macros` on top-12; top-10 had the four SRAMs of bank 1 off the
  grid).
- The clock tree's slow fifth-level wires: repeaters every 60 um before balancing; the routed loss no longer
  sits on the clock (top-11). The `test_mode` net is buffered (no slew miss on it in top-11), and the shift hold
  from `rst_n` is waived with its reason (no shift miss from it in top-11).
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
- The reset-gated ports on the held reset: the core reset synchronizer hangs on a clock chain of its own from
  the root, so `clocks` (port skew) and `crossings` pass on top-17, and the reset-gated outputs meet setup.
- Slew at the top: the last ECO gives each pin over its limit a stronger driver, once in each of four rounds, a
  repeater halfway along its wire where the load keeps 40 ps of setup, or, at a tile's output, a buffer;
  `electrical` passed on top-17 and top-20 (see Open for top-22).
- The top's reset-gated outputs: the hold ECO speeds the core reset's local clock chain, and output setup passes
  in the sign-offs of top-21 with the hold ECO of 9600e90 (-34.2 ps before it) and of top-22. The same stage
  lifts late port-register leaves: port skew passed on top-21 with it (47.8 ps at SS; see Open for top-22).
- The tile's timing views carry the tile's derates in their setup and hold arcs (`runs/view_derates.rst`).
- CI (`.ci/run`, which calls `make ci`).

Open (each miss also stands in `signoff/pending`):
- The top's timing. Top-22 (`runs/top22.rst`) signs off at -36.7 ps of setup at SS into `u_lane1/head_pop[1]`
  (4 endpoints, 0.059 ns in all), all on the merge loop, with hold (+2.7 ps at FF) and output setup met. Before
  the hold ECO the routed loop read -9.8 ps (`u_lane7` into `u_lane1`); the ECO's slew repair grew the pop's
  driver to BUFx24 and the net's new route came back with three times the resistance. The loop from `u_lane1`
  to `u_lane7` and back is 1.7 ps short in sum, so tile clock arrivals alone cannot close it; on its worst path a
  BUFx24 drives four loads on 45.8 fF and the far OR4x1 takes 71.7 ps at 175 ps of input slew. Earlier tops
  signed off at -52.9 ps (top-21), -31.4 ps (top-20) and -17.5 ps (top-17). Four attempts are recorded in the
  pending list.
- Flat timing (`make check-flat-timing`) fails on top-22 on the merge loop alone: -51.2 ps at SS into `u_lane1`;
  the top's own paths pass (setup +4.6 ps at SS, hold +2.7 ps at FF).
- The top's Vt check: the mix meets its targets on top-22 (80.6% RVT, 2.2% SLVT in the final database), and the
  check fails on the setup miss (-36.7 ps at SS) alone. Scan shift passes on top-22 through all 21 chains.
- Slew at the top: `u_lane1/head_pop[1]` at 213.9 ps and `u_lane7/head_pop[2]` at 105.6 ps against the tile's
  100 ps at SS on top-22 (`electrical`), the two pins whose drivers the hold ECO grew; the ECO judges sizes on
  the old extraction, and a grown driver's net is routed again.
- Port skew on top-22: 59.2 ps at SS and 52.2 ps at TT against 50 (`clocks`), on `u_merge.out_data[198]`, a
  port register through `scan_in[18]` that the tree hook's port balancing and the hold ECO's lifts do not count.
- The top's setup ECO (`flow/rast_top/eco_setup.tcl`, repeater moves) runs only with `SETUP_ECO=1`: in each of
  its three routed runs (top-17, twice on top-21) its estimate gained and the routed result was worse than its
  input, because a moved repeater's new wire came out slow.
- The commit sweeps' limits: `clk` and `ring_clk` keep one phase (the ring period is exactly ten clocks), so the
  reset moves in whole clocks; in the first sweep's order that waits for bit 0 to read 0, the write comes two
  ring edges after that read; the scissor is checked on x only, with lane 2 alone; in the restart sweep the
  primitives are sent at the release, so its writes at R1 to R3 often come before the block holds the quad; the
  snapshot handshake and a ring reset during a commit have no sweep of their own.
- The tile does not repeat to the digit across machines of different CPU types (lane-13 and lane-14 differ from
  detailed routing on), so a figure names its run and machine.
- The top's timing views (`make views-top`) have not been built from top-22.
- Release 1.0: not made, because no build of one commit has reached the top's sign-off with SIGNOFF PASS (see
  Release below).

## Release

Version 1.0 has not been released, and no commit is tagged `v1.0`. Build-1 (`make signoff` on a clean clone
of a765b65) signed off the tile under the release bars and did not reach the top's routed database within the
session. The release waits for one build of one commit through both levels' sign-off, the project's checks,
the hand-off views of both levels and the top's Vt and leakage table.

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
| `make signoff` | every level from the checkout to GDS, the sign-off command on both levels (the tile's beside the top's build, the top's beside the checks), and the project's own checks (hours) |
| `make final-lane`, `make final-top` | one level through routing, leakage recovery, the last repair and GDS under `build/`; `place-lane`, `cts-lane`, `route-lane`, `recover-lane`, `eco-lane` and the top's stages stop earlier; the top's setup ECO runs only with `SETUP_ECO=1` |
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
