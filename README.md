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

![rast_top routed, cells coloured by unit](runs/top11_units.png)

The routed top of run top-11 (533.952 x 222.480 um), with routing hidden and each unit's cells in a colour of
their own: the SRAM columns and the input unit in the west, the ring and counters in the channel between tile
columns 0 and 1, the eight tiles in two rows about the spine, the merge in the centre column, and the output
FIFO along the east edge.

**The design is not signed off.** The specification, the model, the RTL and the bench are complete, and the
bench meets the throughput and latency targets. The lane tile is signed off: run lane-10 rebuilt it from the
checkout (commit 75c96ce, 2 h 16 min on 8 threads), and its sign-off at commit fe84fb2, the commit of top-11,
reads SIGNOFF PASS, 27 checks passed, with +5.3 ps of setup at SS and +3.7 ps of hold at FF
(`runs/lane10.rst`).

The top was built at commit fe84fb2 against the tile's views rewritten from lane-10's database (run top-11,
`runs/top11.rst`; 3 h 37 min on 12 threads): global routing without overflow, detailed routing converged to no
violation in eight passes. Its sign-off run (`build/top_signoff`, 10 threads) does not pass. It passes the
supply grid, the macros, `routing`, `exceptions`, `constrained` and `sdc`, and fails `slack` (setup -15.4 ps at
SS on seven merge-loop endpoints after the ECO, -71.7 ps routed before it; hold -2.7 ps at FF on one merge data
input), `clocks` (port skew 53.5 ps at SS against 50, 7 of 1,830 port registers), `electrical` (4 pins over the
320 ps slew limit at SS, on long bus nets), and `ir` (2.33% on VDD and 2.37% on VSS against 2%, inside tile
`u_lane1`). `drc` and `lvs` pass again on the routed top. The run took 69 minutes, of which `drc` is most, and
wrote top-11's figures to `runs/signoff.csv` with `--record`; its verdict was SIGNOFF FAIL, 22 checks passed,
since four pending rows still named misses that top-11 no longer has, and port skew had no row. Those rows are
now removed and a port skew row added, so that every failing check of that run stands on the pending list; no
full run has read the new list.

The routed setup loss has moved from the clock tree to the wires: the bus from `u_dispatch` to the east tiles
runs as 100 to 130 um segments side by side along the spine, and their extracted wires have about 1.7 times the
resistance and 1.6 times the capacitance of the estimate that global-route repair timed (two nets read,
`runs/top11.rst`). The worst of the four slew misses (475 ps) is on one of those bus repeaters; the other
three (329 to 333 ps) were not traced.

RTL freeze was declared at commit 1c56c9b: the tile is 105.03 um square and the top die 533.952 um by
222.480 um. Two top-level changes followed at a174f80 for placed timing, and one in the tile at e835ae0 for the
register check, each with its report (see the RTL freeze section of the specification). None of them changes a
port, a register's function or a cycle count.

## Targets and results

Figures come from the commit and run named in each row. Runs are listed in `runs/runs.rst`. Lane-10 was
built at commit 75c96ce and signed off at 8586ea3 and again at fe84fb2 (figures equal to lane-9's, commit
e835ae0); top-11 was built at commit fe84fb2 (top RTL of a174f80). Top figures rest on tile views and the typical-only SRAM model
and are estimates until the top is signed off.

| target | specification | measured | run |
|---|---|---|---|
| sustained primitives, at most two quads each | at least 2.0 per clock | 2.000 | bench `test=workload`, a174f80 |
| sustained quads, more than two quads each | at least 4.0 per clock | 4.000 | bench `test=quads`, a174f80 |
| latency, input handshake to first quad, idle block | at most 18 clocks | 17 | bench `test=latency`, a174f80 |
| single enabled lane | about 0.4 to 0.5 primitives per clock | 0.502 | bench `test=masks`, a174f80 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | a174f80 (`build/s3_mutants`) |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | a174f80 (`build/s3_mutants`) |
| core clock at SS, 5% OCV, 30 ps uncertainty | slack at least 0 at sign-off | tile +5.3 ps (sign-off); top -15.4 ps (sign-off, 7 endpoints, TNS -0.060 ns), -71.7 ps routed before the ECO | lane-10; top-11 |
| placed slack, both levels | at least -50 ps | tile -14.5 ps; top -0.4 ps, in flat timing with the routed tile -0.4 ps and the merge loop +21.1 ps | lane-7; top-4 |
| hold at FF | at least 0 | tile +3.7 ps (sign-off); top -2.7 ps (sign-off, 1 endpoint, both modes) | lane-10; top-11 |
| tile starting utilization | 58% | 57.7% | lane-7 floorplan |
| tile size | 46,920 cells, the plan corrected to the first synthesis (26,000 in the requirement) | 47,118 cells, 6,396.9 um² final cell area, 105.03 um square | lane-10 |
| top size | 21,437 standard cells, the plan corrected to the first synthesis (18,000 in the requirement) | 21,437 synthesized standard cells | top-4 |
| top outline | west-east width 2.4 times the height | 533.952 x 222.480 um (2.400) | top-4 floorplan |
| plain channels between tiles | at most 10 um | 9.96 to 9.98 um | top-4 floorplan |
| Vt mix after recovery | SLVT at most 25%, RVT at least 35% | tile 85.2% RVT, 14.5% LVT, 0.3% SLVT; top 81.5% RVT, 16.8% LVT, 1.7% SLVT | lane-10, top-11 (`make check-vt-lane`, `make check-vt-top`) |
| leakage recovery | a summary before and after, with timing | tile 0.272 to 0.216 mW at SS, setup +8.6 to +5.3 ps; top 1.308 to 1.266 mW at SS with tile and SRAM views, setup -71.7 ps before and after (1.271 mW after the ECO) | lane-10; top-11 (flow's reports) |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.35% (sign-off); top 2.33% on VDD and 2.37% on VSS (sign-off), inside tile `u_lane1` | lane-9; top-11 |
| routing layers | tile M1 to M5, top M1 to M7, M8 and M9 for power | tile routed on M2 to M5; top on M2 to M7 (1,127,973 um at global route, no marker left) | lane-10; top-11 |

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
- The top's detailed routing on the changed floorplan: converged to no violation in top-9, top-10 and top-11
  (`runs/top9.rst`, `runs/top10.rst`, `runs/top11.rst`).
- One build: top-11 was placed, routed and signed off against the views that the same commit wrote from the
  tile's routed database (lane-10), and the tile's sign-off ran at that commit.
- The top's supply grid: every SRAM and tile supply pin reaches VDD and VSS (sign-off `grid`, `macros` and the
  opens of `lvs` pass on top-11; top-10 had the four SRAMs of bank 1 off the grid).
- The clock tree's slow fifth-level wires: repeaters every 60 um before balancing; the routed loss no longer
  sits on the clock (top-11). The `test_mode` net is buffered (no slew miss on it in top-11), and the shift hold
  from `rst_n` is waived with its reason (no shift miss from it in top-11).
- Slew at the tiles' pins: the tile's views carry the cells' 320 ps limit, so the top repairs the nets into its
  tiles (`runs/tile_pins.rst`; routed top-10 had up to 909 ps there, unseen by either sign-off).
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
- The top's sign-off (top-11, commit fe84fb2): setup -15.4 ps at SS after the ECO on seven merge-loop endpoints
  (-71.7 ps routed before it, on the bus to the east tiles), hold -2.7 ps at FF on one merge data input, port
  skew 53.5 ps against 50 on 7 of 1,830 port registers, 4 pins over the slew limit on long bus nets, and a static
  drop of 2.33% / 2.37% against 2% inside tile `u_lane1`. The project's flat timing fails too (setup -65.3 ps at
  SS, hold -17.7 ps at FF); scan shift passes through all 21 chains, and the Vt mix meets its targets (80.9% RVT,
  1.8% SLVT final) with the Vt check failing on the same setup and hold misses as sign-off.
- Run top-12 (commit e9014a0, `runs/top12.rst`) carries the fixes for top-11's misses: wire estimates scaled to
  the top's own extraction (`runs/wire_calibration.rst`), a second M6 pair over each tile (drop at the tiles
  2.33% to 1.07% in a floorplan trial, `runs/grid_trial.rst`), port registers balanced against their own mean
  (-25.0/+29.9 ps after the tree), and tile views timed at 100 ps of input slew, without the tile's own output
  load and with the fast view's clock-to-output arcs at the earliest arrival (`runs/tile_pins.rst`,
  `runs/hold_views.rst`; the 15 ps between sign-off's and flat timing's hold on top-11 came from those two
  view faults). Its global route reads setup -54.2 ps on the bus into `u_lane7`; its routing and sign-off were
  not finished when these figures were written. The views' 100 ps limit reached only the tiles' outputs in
  top-12, because the timer applies a library's default limit to output pins only; 78ecc9a puts it on every
  data input.
- The last hold repair on the routed top (`flow/rast_top/eco_hold.tcl`) is not a flow stage: its one trial was
  stopped in the router's first pass (`runs/eco_hold_trial.rst`).
- Hold buffers: 5,090 after the tree in top-11 (13.9% of the placed instances), most on scan inputs; the cap of
  35% stays, though top-11 needed less than the stock 20%.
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
