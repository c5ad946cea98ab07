====================================================================
Top-12: calibrated wires, views at 100 ps, port balancing, tile straps
====================================================================

Run top-12 built ``rast_top`` from a worktree of commit e9014a0 with ``make views-lane`` (4 threads, on lane-10's
routed database) and then ``make final-top`` (12 threads, ``build/top``, ``LANE_DIR=build/lane``). It differs
from top-11 in five points:

- wire estimates with the layer values of the top's own extraction (``flow/rast_top/wire_rc.tcl``;
  ``wire_calibration.rst``);
- tile views whose slow and typical inputs are timed at 100 ps, with 100 ps as their limit, whose outputs are
  unloaded, and whose fast clock-to-output arcs are the earliest arrival (``flow/rast_lane/views.tcl``;
  ``tile_pins.rst``, ``hold_views.rst``);
- port registers balanced against their own mean after the tree (``flow/rast_top/clock_balance.tcl``;
  ``port_trial.rst``);
- a second M6 pair over each tile in the tiles' macro grid (``flow/rast_top/pdn.tcl``; ``grid_trial.rst``);
- a hold margin of 20 ps and a hold buffer cap of 25% (``flow/rast_top/config.mk``).

A first start at 5311cab was stopped after placement repair to take the views of e9014a0 (``hold_views.rst``).

The views' 100 ps limit reached the tiles' outputs only: the timer applies a library's
``default_max_transition`` to output pins, so the nets into the tiles were repaired to the cells' 320 ps and
not to 100 ps. Commit 78ecc9a puts the limit on every data input of the views; this run does not have it.

Placement
=========

Placement repair started from -265.8 ps on 1,229 endpoints and ended at -77.0 ps (TNS -16.3 ns, 855 endpoints),
against +1.1 ps in top-11. The worst path runs from ``u_output.stall`` at the east edge to the 32-bit event
counter ``u_counters.stalls`` in the west channel: four BUFx6f repeaters of about 69 ps each carry the flag
about 370 um, and the counter's carry chain of OR gates takes the rest. Next come the east output register's
inputs ``u_output.port_data`` at -55 to -60 ps. Both run long wires that the calibrated estimate now prices at
their extracted value. The detailed placement report reads -35.4 ps. Stage times: global placement 15 min 18 s,
repair 9 min 22 s, detailed placement 7 min 51 s.

Clock tree
==========

The hook's report at SS with placement parasitics (the new wire values), over the 3,878 registers of ``clk``
outside the tiles and the 1,829 port registers:

.. list-table::
   :header-rows: 1

   * - step
     - registers
     - arrival range (ps)
     - about the mean (ps)
   * - after the tree
     - 3,878
     - 556.1 to 698.9
     - -58.0 / +84.9
   * - after the leaves and the SRAMs
     - 3,878
     - 603.9 to 704.8
     - -45.9 / +55.0
   * - port registers, before their balancing
     - 1,829
     - 605.1 to 687.7
     - -56.2 / +26.4
   * - port registers, after three rounds (135 leaves changed)
     - 1,829
     - 647.5 to 702.4
     - -25.0 / +29.9

Repair after the tree ended at -28.8 ps of setup on the bus into ``u_lane7`` (583 endpoints) and met hold at
+20.0 ps with 5,858 hold buffer insertions (top-11: 5,090 instances). The stage took 22 min 30 s.

Global routing
==============

No overflow, with 1,174,071 um of wire (top-11: 1,127,973 um). The estimate from the global routes put setup
at -184.7 ps on 2,237 endpoints before repair; setup repair reached -39.6 ps (12 endpoints), and hold repair
then added 1,381 hold buffers on ``u_merge.out_data`` (-59.9 ps at its start, met at +20.0 ps), after which the
stage's report reads setup -54.19 ps, TNS -0.722 ns. The worst path runs from ``u_dispatch.bus_data[78]`` to
``u_lane7`` through five RVT repeaters with 62 to 81 ps of wire between them and 238 ps of slew at the tile's
pin. The stage took 1 h 22 min, 42 min of it the repair (top-11: 37 and 19 min).
