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

Detailed routing
================

Detailed routing converged in ten passes (19,157, 5,442, 4,500, 434, 94, 39, 27, 26, 26, 0 violations), in
1 h 24 min on 12 threads at a peak of 24.8 GB (top-11: eight passes, 1 h 45 min).

Routed timing, recovery and ECO
===============================

The calibrated estimate held: the routed database reads setup -6.96 ps at SS (TNS -0.019 ns), against -54.19 ps
at global route and -71.66 ps routed in top-11. The global route's estimate is now the pessimistic side.

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS (ps)
     - TNS (ns)
     - hold at FF (ps)
     - leakage at SS (mW)
     - RVT / LVT / SLVT
   * - routed (``5_route``)
     - -6.96
     - -0.019
     - -0.90
     - 1.508
     - 75.1% / 18.4% / 6.5%
   * - after leakage recovery
     - -7.05
     - -0.019
     - -0.81
     - 1.347
     - 82.1% / 16.1% / 1.8%
   * - after the ECO
     - -7.05
     - -0.019
     - -0.81
     - 1.347
     - 82.1% / 16.1% / 1.8%

Recovery moved 4,754 LVT and SLVT cells to RVT in about 7 minutes. The ECO's swaps found 5 cells and gained nothing.
The merge loop and the bus now meet setup (``u_lane6/head_pop[0]`` +5.2 ps, ``u_lane6/bus_data[78]`` +6.1 ps).
The three misses left are the reset-gated outputs ``quad_valid[1]`` to ``quad_valid[3]`` (-7.05 to -5.60 ps):
the path runs from ``u_core_reset.stage2``, clocked 75.7 ps after the port registers' mean, through four
SLVT BUFx12f repeaters to the east edge. Hold misses by -0.81 and -0.38 ps at FF on two bits of the west input
register (``prim_data[299]`` and ``prim_data[42]`` into ``u_input.west_data``), whose clock arrives 43.6 ps after
the port registers' mean there; the ECO swaps flavours for setup only and leaves hold as routed.

Sign-off
========

The timing and layout groups of the sign-off command ran first on the final database (``signoff run
signoff/rast_top.toml --only timing,layout -j 10``, 12 minutes, ``build/top12_partial``). Against top-11:

.. list-table::
   :header-rows: 1

   * - check
     - top-12
     - top-11
   * - ``slack``
     - setup -7.4 ps at SS on ``quad_valid[1]`` to ``[3]``; hold -0.35 ps at FF on ``u_input.west_data[299]``
     - setup -15.4 ps (merge loop), hold -2.7 ps (``u_merge.out_data[190]``)
   * - ``clocks``
     - port skew 72.3 ps at SS, 2 of 1,829 port registers (``u_core_reset.stage2``)
     - port skew 53.5 ps, 7 of 1,830
   * - ``electrical``
     - 5 pins over 320 ps at SS, worst 481 ps (``place24505/A``)
     - 4 pins, worst 475 ps
   * - ``ir``
     - passes: 1.23% on ``VDD``, 1.44% on ``VSS``
     - 2.33% and 2.37% against 2%
   * - ``grid``, ``macros``, ``routing``, ``placement``, ``power``, ``parasitics``, ``corners``, ``sdc``,
       ``constrained``, ``exceptions``
     - pass
     - pass

``u_core_reset.stage2`` sets both remaining setup misses and the port skew miss. After the tree the port
balancing held it, with every other port register, within -25.0/+29.9 ps of the mean; in the routed tree its
leaf buffer hangs behind three repeaters on a long wire (``wire33655``, ``wire33611``, ``wire33700``, 162 ps from
the sixth level to the leaf at SS). The five slew misses are repeaters that repair after global routing left
over the limit after its setup repair (four of them already listed at global route). The whole run (``signoff run signoff/rast_top.toml -j 12 --record``, 06:55 to 07:45, ``build/top_signoff``),
read with the pending list of 7c6f02a, gave the same figures and ended::

  PASS  lvs          7 of 7 items passed, 1298 s
  PASS  drc          3 of 3 items passed, 2995 s
  SIGNOFF OPEN rast_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen,
  antenna, rebuilt, faults, record

It wrote top-12's figures to ``signoff.csv``.

Project checks
==============

Flat timing (``make check-flat-timing``, 18 minutes) reads setup -46.8 ps at SS, on ``u_dispatch.bus_data[15]``
into ``u_lane7``: the top delivers the bit through a 140 ps wire and the tile's first cell, a BUFx2, takes
265 ps on that slew, where the view assumes 100 ps (the missing input limit). The merge loop reads -27.5 ps
into ``u_lane7`` and -5.4 to -22.8 ps into the others (top-11: -47.5 ps). The top's own paths read -7.4 ps of
setup, as sign-off, and hold reads -0.4 ps at FF on the same path as sign-off (-0.35 ps): the 15 ps by which
top-11's sign-off read better than flat timing is gone with the corrected fast view.
