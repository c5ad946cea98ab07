# Kilcullen-RAST

Kilcullen-RAST rasterizes small primitives for one raster engine of a desktop GPU. It takes two 256-bit
primitive records per clock on its west port, tests each primitive's pixel centres against its three edges
and the scissor rectangle, interpolates depth per quad, and sends up to four 64-bit quad records per clock
east, in primitive order. It is hardened in ASAP7 at 1.0 GHz as the top level `rast_top`, which holds eight
instances of the lane tile `rast_lane` and eight `fakeregfile_128x64` two-port SRAMs. A register ring on its
own 100 MHz clock carries the scissor rectangle, the lane-enable mask, status and four event counters.

![rast_lane after global placement, cells coloured by unit](runs/lane_place.png)

The picture is the lane tile of run lane-6 after global placement (104.76 um square): the input queue along
the south edge where the bus pins are, setup and the block test across the middle, and the quad queue along
the east edge where the merge pins are.

**The design is not signed off.** The specification, the model, the RTL and the bench are complete, and the
bench meets the throughput and latency targets. The lane tile is placed within 5% of the period. The top has
been floorplanned and placed as a trial only, and it misses timing by far. No level has been routed, and no
whole `signoff run` has been made.

## Targets and results

Figures come from commit ed99876 (RTL) unless a row says otherwise. Runs are listed in `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| sustained primitives, at most two quads each | at least 2.0 per clock | 2.000 | bench `test=workload` |
| sustained quads, more than two quads each | at least 4.0 per clock | 4.000 | bench `test=quads` |
| latency, input handshake to first quad, idle block | at most 18 clocks | 17 | bench `test=latency` |
| single enabled lane | about 0.4 to 0.5 primitives per clock | 0.502 | bench `test=masks` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | mutants-4, RTL 91da76d with the vectors of the next commit |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | clean-clone CI run, commit 91da76d |
| core clock at SS, 5% OCV, 30 ps uncertainty | slack at least 0 at sign-off; within -50 ps at placement | tile -36.6 ps at global placement; top -276 ps in its last trial | lane-6; top trial |
| hold at FF | at least 0 | not measured | |
| tile starting utilization | 58% | 58.0% | lane-6 floorplan check |
| tile size | 26,000 cells planned | 46,920 cells, 5,782 um², 104.76 um square | lane-6 |
| top outline | west-east width 2.4 times the height | 535.248 x 223.020 um (2.400) | top trial floorplan |
| plain channels between tiles | at most 10 um | 9.996 um | top trial floorplan |
| Vt mix after recovery | SLVT at most 25%, RVT at least 35% | not measured; at global placement the tile is 75.8% RVT, 24.2% LVT, no SLVT | lane-6 |
| static IR drop | 3% per rail (1% tile, 2% top) | not measured | |
| routing layers | tile M1 to M5, top M1 to M7, M8 and M9 for power | tile M1 to M5 held by the floorplan check; top set in its configuration | lane-6 |

## Closed and open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and design review (`doc/design_review.rst`,
  DR-1 to DR-19), with the tile outline and the top floorplan from measured runs.
- Bit-exact Python model with hand-worked tests, and the generated bench vectors.
- RTL of every unit at full size, and a self-checking bench of eleven runs that passes.
- Mutants and coverage pass their bars. The survivors of the last mutant draws are argued in
  `runs/bench_mutants.rst` to change no output.
- The tile's constraints, flow, pin plan, scan insertion (two chains) and floorplan check; the tile placed
  within 5% of the period.
- CI (`.ci/run`, which calls `make ci`) on a clean clone: model tests, the vector check, the bench with mutants
  and coverage, the tile through global placement with its checks, the tile's views, top synthesis, and early
  sign-off of both levels.

Open (each miss also stands in `signoff/pending`):
- The top's placement: in the last trial the merge loop misses by 212 to 276 ps across the tile boundary,
  and global routing overflows on M6 over the tile rows (`runs/top_place.rst`).
- Flat timing of the merge loop through both levels, the clock trees, routing, GDS, hand-off views, power, IR
  drop, Vt recovery and the whole sign-off run of each level.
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
| `make ci` | model tests, vector check, bench with mutants and coverage, the tile through global placement with its checks, views, top synthesis, early sign-off of both levels |
| `make place-lane`, `make cts-lane`, `make place-top` | one level through a stage under `build/` |
| `make views-lane` | the tile's LEF and its slow and fast Liberty, one corner a session |
| `python3 -m pytest tests/test_model.py` | hand-worked cases of the reference model |
| `python3 tests/gen_cases.py --check` | regenerates the bench vectors and compares them with `tests/cases/` |

`build/` should be a link to a folder outside the checkout, so that long results survive a clean clone.
