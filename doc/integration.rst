================================
Kilcullen-RAST integration notes
================================

``rast_top`` is placed in the raster engine as one hard macro of 533.952 um by 222.480 um (118,794 um²), the
outline fixed at RTL freeze. It holds eight ``rast_lane`` tiles and eight ``fakeregfile_128x64`` SRAMs, which
the parent sees only through the top's views. The ports, handshakes, registers and reset behaviour are specified
in *Kilcullen-RAST interface*, and the design in *Kilcullen-RAST specification*. These notes give what placing,
powering and timing the block needs beyond them.

Outline and pins
================

The origin is the south-west corner of the die, and the views describe the block placed N. The north edge has
no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - west
     - M4
     - ``prim_valid``, ``prim_data``, ``prim_ready``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
     - 559
   * - east
     - M4
     - ``quad_valid``, ``quad_data``, ``quad_ready``, ``ring_out_*``
     - 303
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 46

The south pins lie under the centre column, between x 267.948 um and 301.932 um in run top-4, with ``clk`` at
x 284.940 um and ``rst_n`` at x 285.900 um. The flow's pin placer sets the order along the west and east edges,
which can change from one top run to the next, so pin positions must be taken from the LEF of the hand-off in use.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - enters
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - south edge, at the root of its tree in the centre column
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - west edge, routed to the ring station in the channel between tile columns 0 and 1

The two clocks are asynchronous in both modes. Every crossing between them lies inside the block, through
two-flop synchronizers or held data qualified by a synchronized request (*Kilcullen-RAST specification*,
section Clock-domain crossings). The parent therefore needs no timed path between ``clk`` and ``ring_clk``, and
should declare them asynchronous. Corners, uncertainty and on-chip variation are those of the specification,
section Clocks and modes.

``clk`` must run at least four times as fast as ``ring_clk``. The commit handshake relies on it when a ring
reset withdraws a commit request (*Kilcullen-RAST specification*, section Clock-domain crossings).

``ring_clk`` may stop outside a ring reset. Traffic continues, and a pending commit or snapshot completes once
it runs again.

Port budgets and loads
======================

The ``func`` budgets of every top port are tabulated in *Kilcullen-RAST interface*, section Top ports. They count
from the mean clock arrival at the block's registers. The constraints measure that arrival in the routed block
and take the register pin nearest to it as the reference of each port delay.

In ``shift`` every port has 4.0 ns of its 10 ns clock outside the block, on ``clk`` or, for ``ring_*`` and bit 20
of the scan ports, on ``ring_clk``. The raw resets have no budget. ``rst_n`` is bounded at 1.0 ns and
``ring_rst_n`` at 10 ns from the pin to the first stage of their synchronizers.

Every input is driven by ``BUFx4_ASAP7_75t_R`` in both modes. The loads on the outputs are given below.

.. list-table::
   :header-rows: 1

   * - outputs
     - ``func``
     - ``shift``
   * - ``prim_ready``
     - 3 fF
     - 5 fF
   * - ``quad_valid``, ``quad_data``
     - 10 fF
     - 5 fF
   * - ``ring_out_*``, ``scan_out``
     - 5 fF
     - 5 fF

Resets
======

Both resets are asynchronous and active low, and each enters a two-flop synchronizer in its own domain. The
block has no asynchronously reset register, so each clock must run while its reset is asserted. A pulse that
no edge of its clock samples low is ignored, and one that fewer than four edges sample low still holds the
synchronized reset for four clocks of its domain.

A core reset alone clears the core side and leaves the ring side serving packets. ``prim_ready`` and
``quad_valid`` go low after the ``clk`` edge that follows the first edge to sample ``rst_n`` low. The
synchronized reset releases after the second ``clk`` edge that samples the pin high, and ``prim_ready`` rises one
clock later, so a beat offered in the first clock after the release transfers at the end of the second. With a
commit pending in the core, the core loads it first and ``prim_ready`` rises one clock later still, so that beat
transfers at the end of the third and takes the loaded configuration. Without such a commit the active
configuration is the whole surface with mask 0xff, whatever the shadows hold.

A ring reset alone leaves the core running. From the third ``ring_clk`` edge after ``ring_rst_n`` falls until
the synchronized reset releases, ``ring_out_valid`` is 0 and packets sampled are dropped, and a pending commit or
snapshot is withdrawn.

The cycle-by-cycle rules are in *Kilcullen-RAST interface*, sections Core reset alone, Ring reset alone and
Snapshot during a core reset.

Scan and test controls
======================

``scan_en`` and ``test_mode`` are held at 0 in ``func`` and must be static there. The functional constraints
give them 400 ps after ``clk``, and sign-off holds them at 0 by case analysis. In ``shift`` both are 1 and
both clocks run at 100 MHz. ``scan_en`` is also the test enable of every clock gate, so every gated clock runs
during shift. ``test_mode`` routes both raw resets around their synchronizers and changes nothing else.

The 21 chains and their numbering on ``scan_in`` and ``scan_out`` are given in *Kilcullen-RAST interface*,
section Top ports. Chains never cross a clock domain, and chain 20 alone shifts on ``ring_clk``. In run top-4
the chains held 39,129 flops and a pattern passed through every chain in 2,444 shift cycles.

Power
=====

The block has one domain with the supplies ``VDD`` and ``VSS``, 0.70 V at the typical corner. The parent
connects them on M9 at bump sites, one rail every 50 um each way and the other offset by half a pitch to the
north, so that both rails have a column of sites 12.5 um from the west edge, beside the SRAMs. The sites are 55
for ``VDD`` (11 columns by 5 rows) and 44 for ``VSS`` (11 by 4), each fed at nine points on its rail's M9
straps under a 16 um pad, as the sign-off power configuration lists them.

.. list-table::
   :header-rows: 1

   * - level
     - rails
     - straps
     - supply pins
   * - tile
     - M1 and M2, 0.54 um pitch
     - M3 at 10.8 um, M5 at 5.4 um
     - M5
   * - top
     - M1 and M2, 0.54 um pitch
     - M5 at 5.4 um, M6 and M7 at 10.8 um with a second M6 pair over each tile, M8 and M9 at 6.25 um
       (1.6 um wide)
     - M1 to M9 in the abstract LEF, bumps on M9

The top reaches each tile's M5 supply pins from the M6 straps that cross it, and the SRAMs' M4 rails through a
macro grid of M5 to M7 straps at 1.08 and 2.7 um. The static drop limit is 3% per rail from the bump sites to
the cells, shared between the levels because their drops add: 1% (7 mV) for the tile and 2% (14 mV) for the
top. The tile reads 0.35% (run lane-10) and the top 1.21% on VDD and 1.44% on VSS (run top-17), both at
sign-off. Each SRAM is taken at 3 mW.

Layers
======

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - power only
     - signal pins
   * - tile
     - M2 to M5
     - none
     - M4 (east) and M5 (south)
   * - top
     - M2 to M7, the bus to the tiles on M6 over the tile rows
     - M8 and M9
     - M4 (west and east) and M5 (south)

The abstract LEF of each level obstructs every layer that the level uses, the threshold-voltage implants
included, over its whole outline: M1 to M5 for the tile and M1 to M9 for the top. The parent routes nothing over
the block.

Views
=====

``make views-top`` writes the top's views and ``make views-lane`` the tile's, each Liberty corner in an OpenROAD
session of its own. ``make handoff`` gathers both levels into one folder (``build/handoff`` by default), reads
every view back, and only then writes ``manifest.tsv``, which gives the commit, whether the work tree was clean,
and the size and SHA-256 of every file.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rast_top.lef``
     - abstract: outline, pins, supply pins, obstructions
   * - ``rast_top_slow.lib``, ``rast_top_fast.lib``, ``rast_top_typical.lib``
     - timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C), cell ``rast_top``
   * - ``rast_top.v``
     - routed netlist without physical-only cells, instantiating ``rast_lane``, ``fakeregfile_128x64`` and
       ASAP7 cells
   * - ``rast_top.spef``
     - parasitics of the top's own nets
   * - ``rast_top.func.sdc``, ``rast_top.shift.sdc``
     - constraints of both modes, as signed off
   * - ``rast_top.gds``
     - layout, with the tile's layout merged in
   * - ``rast_lane.*``
     - the tile's LEF, three Liberty models, netlist, SPEF, flow constraints and GDS, for timing the top's
       netlist

The timing models were written with propagated clocks, a source latency of 0, no driver on the inputs and no
load on the outputs, so their arcs hold the block's own clock tree and the parent adds its driver, its load and
its wire to each pin. The fast model's clock-to-output arcs are the earliest arrival at each output, because
the parent times hold with them (about 9 ps below the latest on the tile's outputs); the slow and typical
models keep the latest. The slow and
typical models time every data input at 100 ps of input transition, and every pin of the three models carries
100 ps as its limit (``default_max_transition``), so that the parent's repair holds the slew at the block's first
cells to what the constraints assume. The input constraints are single values at that slew, and a faster pin
does not earn the difference (29 ps on every data input between 0 and 100 ps). The fast model's constraints are
at zero input slew, because a slower input shortens the block's hold constraints. A parent
that budgets its paths from the interface tables must count from the block's mean register arrival, which is
the parent's latency to ``clk`` plus the block's insertion delay, and not from the pin.

The kit's extraction rules hold a single corner, so one SPEF serves every timing corner. The constraints
source ``/opt/signoff/sdc.tcl`` and name registers inside the block, so they apply to the netlist and not to the
timing models. The listing below times the top's netlist in OpenROAD at the slow corner. The SPEF must be read
before the constraints, which measure the clock arrival from it, and ``::clock_tree_built`` makes them take the
routed tree. Read this way from the hand-off of run top-4, the top gives -59.77 ps of setup, as its sign-off
did (-59.8 ps). ::

  read_lef <kit technology LEF>
  read_lef <kit cell LEFs of RVT, LVT and SLVT>
  read_lef rast_lane.lef
  read_lef <kit>/fakeregfile_128x64.lef
  read_liberty <kit cell Liberty files at SS>
  read_liberty rast_lane_slow.lib
  read_liberty <kit>/fakeregfile_128x64.lib
  read_verilog rast_top.v
  link_design rast_top
  read_spef rast_top.spef
  set ::clock_tree_built 1
  read_sdc rast_top.func.sdc
  set_propagated_clock [all_clocks]

The read-back of ``make handoff`` fails the target on any view it cannot read. OpenROAD reads each level's LEF
with each Liberty model and a one-instance netlist made from the level's ports, links it, compares the pins of
netlist, LEF and Liberty by name and direction, and runs ``report_checks``. KLayout reads each GDS and compares
its outline with the LEF and every LEF pin with a label on one of that pin's shapes. In build-1 the tile's views
read back with none failing: 854 signal pins agree between netlist, LEF and each Liberty model, and the GDS
outline is 105.030 um square as in the LEF.

SRAM model
==========

``fakeregfile_128x64`` is the kit's placeholder macro. Its Liberty model exists for the typical corner only
(0.70 V, 25 C), so the slow and fast sessions time the SRAM pins with typical delays. The constraints derate
its cell delays by 0.90 early and 1.10 late in both modes, in place of the 5% that holds elsewhere. SS and FF
slack on the input buffer's write and read paths is therefore an estimate. The west input register and the
output FIFO stand between the SRAMs and the ports, so no arc of the top's timing models passes through an SRAM.
The kit has no layout for the macro, and its cell in ``rast_top.gds`` is empty.

Open
====

The tile's views come from run lane-13 (build-1, commit a765b65), which is signed off under the release bars;
its eight files were read back as ``make handoff`` reads them, with none failing. No signed-off top exists, so
the top's views are not yet part of a hand-off: the last ones written by ``make views-top`` came from a copy of
run top-4. The top's figures that remain open:

- Setup at SS on the merge loop between tiles: -17.5 ps at sign-off on run top-17, whose other sign-off checks
  pass (``drc``, ``lvs``, ``electrical``, ``clocks``, ``crossings``, ``ir`` at 1.21% on ``VDD`` and 1.44% on
  ``VSS``), and -2.33 ps in the flow's final report of run top-18, which has no sign-off. Hold at FF is met in
  both.
- The top cell of ``rast_top.gds`` carries no ``VDD`` or ``VSS`` label, which a layout-versus-schematic check at
  the parent needs.
- No capture mode is constrained, so at-speed test is not timed.
