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

![rast_top routed, cells coloured by unit](runs/top17_units.png)

The routed top of run top-17 (533.952 x 222.480 um), with routing hidden and each unit's cells in a colour of
their own: the SRAM columns and the input unit in the west, the ring and counters in the channel between tile
columns 0 and 1, the eight tiles in two rows about the spine, the merge in the centre column, and the output
FIFO along the east edge.

**The design is not signed off.** The specification, the model, the RTL and the bench are complete, and the
bench meets the throughput and latency targets. The lane tile is signed off. Build-1 (`runs/build1.rst`) ran
`make signoff` on a clean clone of commit a765b65: its tile, run lane-13, repeats lane-12 to the digit and
reads SIGNOFF PASS (28 checks passed, +5.3 ps of setup at SS, +3.7 ps of hold at FF), under the release bars
too (`signoff run --release`), and the tile's own checks and the read-back of its hand-off views pass. The
same build's top, run top-19, was stopped in detailed routing to end the session: on this machine the tile took
2 h 26 min to its views against 1 h 0 min for lane-12, and detailed routing 2.6 times as long. Through the
clock tree top-19 repeats top-17's figures exactly (4,305 hold buffers, +1.10 ps setup, -18.33 ps hold), and
through global routing top-18's (-63.83 ps at the stage's end, the same repeater moves).

The top misses setup at SS by a few picoseconds on the merge loop between tiles. Run top-18
(`runs/top18.rst`) is top-17's tree database routed again with repeater moves in the global-route hook
(`flow/rast_top/repeater_moves.tcl`), built at commits 5135dc4 and 7d70855 on 12 threads (2 h 20 min from the
tree database). Top-17's miss into `u_lane7` (-17.5 ps at sign-off) spent its time on wire: repeaters off the
line from their drivers to the tile's pin, and weak gates driving them over 40 um. Top-18 routed without
overflow, converged in nine passes, and read -20.5 ps routed and -2.33 ps after the ECOs in the flow's final
report, against -27.3 and -17.5 ps on top-17, with hold met (+3.57 ps at FF). Its sign-off run did not end:
the machine was shut down and the databases were lost with it. The last signed-off top is top-17 (SIGNOFF
FAIL on `slack` alone, at dd0a0e4).

Three attempts on the setup miss are recorded: sizing on the routed top-17 (-19.9 ps once routed), repeater
moves on the routed top-17 (+5.0 ps at the estimate, -30.9 ps once routed), and the same moves at global route
(top-18, -2.33 ps). The moves work before detailed routing and fail after it, because a moved repeater's long
net is routed again among the spine's finished wires. What remains on top-18's worst path is a repeater
15.4 um off its line and the launching tile's clock, 40.2 ps after the capturing tile's (12.8 ps credited as
common path).

Every check that fails stands on the pending list with its figure.

RTL freeze was declared at commit 1c56c9b: the tile is 105.03 um square and the top die 533.952 um by
222.480 um. Two top-level changes followed at a174f80 for placed timing, and one in the tile at e835ae0 for the
register check, each with its report (see the RTL freeze section of the specification). None of them changes a
port, a register's function or a cycle count. The port reset copies of bc195c3 and their removal at 6af5539
followed, each with its report there; top-17 and top-18 are built from the RTL of 6af5539.

## Targets and results

Figures come from the commit and run named in each row. Runs are listed in `runs/runs.rst`. Lane-10 was
built at commit 75c96ce and signed off at 8586ea3, fe84fb2 and a694c6d; lane-12 was built at 5e11c06 and signed
off at db5c571 and 7c980c6 with the same figures; lane-13 was built and signed off at a765b65 (build-1) with
those figures again; top-17 was built at commit 7c980c6 and signed off at dd0a0e4; top-18 was built at 5135dc4
and 7d70855 and has no sign-off.
Top figures rest on tile views and the typical-only SRAM model
and are estimates until the top is signed off.

| target | specification | measured | run |
|---|---|---|---|
| sustained primitives, at most two quads each | at least 2.0 per clock | 2.000 | bench `test=workload`, a174f80 |
| sustained quads, more than two quads each | at least 4.0 per clock | 4.000 | bench `test=quads`, a174f80 |
| latency, input handshake to first quad, idle block | at most 18 clocks | 17 | bench `test=latency`, a174f80 |
| single enabled lane | about 0.4 to 0.5 primitives per clock | 0.502 | bench `test=masks`, a174f80 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | RTL of bc195c3 with the bench of 9f28480 (mutants-6); top-17's sign-off at dd0a0e4 passes `mutants` |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | mutants-6 (`runs/bench_mutants.rst`) |
| core clock at SS, 5% OCV, 30 ps uncertainty | slack at least 0 at sign-off | tile +5.3 ps (sign-off); top -17.5 ps (sign-off, 4 merge loop inputs of `u_lane7`, TNS -0.033 ns), -8.6 ps in flat timing; top -2.33 ps in the flow's final report (`u_lane1/head_pop[3]`, TNS -0.002 ns, no sign-off) | lane-13; top-17; top-18 |
| placed slack, both levels | at least -50 ps | tile -14.5 ps; top -0.4 ps, in flat timing with the routed tile -0.4 ps and the merge loop +21.1 ps | lane-7; top-4 |
| hold at FF | at least 0 | tile +3.7 ps (sign-off); top +4.8 ps (sign-off, after the ECO's 11 hold buffers); top +3.57 ps in the flow's final report (9 buffers) | lane-13; top-17; top-18 |
| tile starting utilization | 58% | 57.7% | lane-7 floorplan |
| tile size | 46,920 cells, the plan corrected to the first synthesis (26,000 in the requirement) | 47,118 cells, 6,396.9 um² final cell area, 105.03 um square | lane-10 |
| top size | 21,437 standard cells, the plan corrected to the first synthesis (18,000 in the requirement) | 21,437 synthesized standard cells | top-4 |
| top outline | west-east width 2.4 times the height | 533.952 x 222.480 um (2.400) | top-4 floorplan |
| plain channels between tiles | at most 10 um | 9.96 to 9.98 um | top-4 floorplan |
| Vt mix after recovery | SLVT at most 25%, RVT at least 35% | tile 85.2% RVT, 14.5% LVT, 0.3% SLVT; top 79.7% RVT, 18.4% LVT, 1.9% SLVT (final database) | lane-13, top-17 (`make check-vt-lane`, `make check-vt-top`) |
| leakage recovery | a summary before and after, with timing | tile 273.3 to 216.9 uW at SS, setup +8.5 to +5.3 ps (`doc/vt_leakage.rst`); top's own cells 589.3 to 350.2 uW at SS (`make check-vt-top`), setup -27.3 to -27.1 ps, hold at FF -8.2 to -8.0 ps | lane-13; top-17 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.35% (sign-off); top 1.21% on VDD and 1.44% on VSS (sign-off) | lane-13; top-17 |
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
  hand-off views pass (`runs/build1.rst`).
- The tile's Vt and leakage summary before and after recovery, from lane-13 (`doc/vt_leakage.rst`).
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
- Slew at the top: the last ECO gives each pin over its limit a stronger driver, a repeater halfway along its
  wire or, at a tile's output, a buffer; `electrical` passes on top-17 (7 pins over on top-14).
- The tile's timing views carry the tile's derates in their setup and hold arcs (`runs/view_derates.rst`).
- CI (`.ci/run`, which calls `make ci`).

Open (each miss also stands in `signoff/pending`):
- The top's setup at SS, on the merge loop between tiles. The last signed-off top, top-17 (built at 7c980c6,
  signed off at dd0a0e4), misses by -17.5 ps on four inputs of `u_lane7` and passes every other check. Top-18
  reads -2.33 ps in the flow's final report, from `u_lane6/head_valid[0]` into `u_lane1/head_pop[3]`, with hold
  met; its sign-off was lost with the machine. Three attempts are recorded above. A fourth would take up the
  tiles' clock: each tile's pin has a branch of its own from the root's first buffer, so a path between tiles
  is credited only that buffer as common path, and the derates act on both branches (`u_lane6`'s pin 40.2 ps
  after `u_lane1`'s, 12.8 ps credited). A trial at the tree (`runs/tile_trunk_trial.rst`) hung the four tile
  chains on one trunk: paths between the halves gained 2.5 to 3.2 ps and paths within the east half lost 2.5,
  so it is not in the flow; with the tiles' own pin buffers and one inner balancing stage taken out and two
  trunk stages, paths between the halves gained 4.8 to 5.9 ps (`u_lane6` into `u_lane1` +5.9) and the east
  pairs lost 0.5 ps at the estimate, with 45 ps of hold left into the tiles at FF: the next change to the
  tree's hook. The global-route hook's
  test could weigh slew as well (its moves left one slew miss whose repair cost 0.85 ps on this path).
- Flat timing of top-17 fails on the same loop: setup -8.6 ps at SS into `u_lane7`; every other figure passes
  (the top's own paths +5.3 ps setup, hold +4.8 ps at FF). Flat timing of top-18 was not read.
- The top's Vt check: the mix meets its targets on top-17 (79.7% RVT, 1.9% SLVT in the final database), and
  the check fails on the setup miss above. The floorplan figures pass on top-17, and scan shift passes through
  all 21 of its chains.
- One build of both levels within a session: on this session's machine the tile alone took 2 h 26 min to its
  views, and the top's placement 37 min against 18 min for top-17's synthesis, floorplan and placement together
  (build-1), so `make signoff` does not end within a session there; on lane-12's machine the tile took 1 h 0 min.
- The top's timing views (`make views-top`) have not been built from a top routed on the current views.
- Release 1.0: not made, because no build of one commit has reached the top's sign-off (see Release below).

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
