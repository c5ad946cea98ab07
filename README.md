# Kilcullen-RAST

Kilcullen-RAST rasterizes small primitives for one raster engine of a desktop GPU. It takes two 256-bit
primitive records per clock on its west port, tests each primitive's pixel centres against its three edges
and the scissor rectangle, interpolates depth per quad, and sends up to four 64-bit quad records per clock
east, in primitive order. It is hardened in ASAP7 at 1.0 GHz as the top level `rast_top`, which holds eight
instances of the lane tile `rast_lane` and eight `fakeregfile_128x64` two-port SRAMs. A register ring on its
own 100 MHz clock carries the scissor rectangle, the lane-enable mask, status and four event counters.

![rast_lane after global placement](runs/lane_place.png)

The design is **not signed off**. The RTL, the model and the bench are complete and the bench passes; both
levels have been taken through placement. Routing, GDS and the whole sign-off run are the next work.

## Targets and results

FIGURES_TABLE

## Closed and open

STATUS_TEXT

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation model of the SRAM macro with its real two-port pins |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, the vector generator (`tests/cases/` holds its output) and the floorplan check |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations, hooks, floorplan and pin generators, scan stitching |
| `designs/`, `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface and design review (reStructuredText) |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of this machine: OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit
(`$PDK_ROOT`), Yosys with its built-in slang reader, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off and is not part of this repository.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage on the RTL, the lane through global placement with its checks, early sign-off of both levels |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of one level under `build/` |
| `python3 -m pytest tests/test_model.py` | hand-worked cases of the reference model |
| `python3 tests/gen_cases.py --check` | regenerates the bench vectors and compares them with `tests/cases/` |

`build/` should be a link to a folder outside the checkout, so that long results survive a clean clone.
