=================
Lane tile to GDS
=================

Run lane-7 took ``rast_lane`` from synthesis through scan, placement, the clock tree, routing, leakage
recovery, a last repair and GDS, in ``build/lane`` with the lane RTL of 1c56c9b (unchanged since ed99876) and
8 threads. After routing, slack is read as sign-off reads it: parasitics are extracted from the layout and read
for each corner, and the committed SDC is read after the tree. Setup is at SS with 5% OCV and 30 ps
uncertainty, hold at FF with 10 ps.

.. image:: lane_final.png

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - overflow or DRC
     - cell area (um²)
   * - global placement
     - ``3_3_place_gp``
     - -14.5
     - -0.14
     - 18.4 (SS, ideal clocks)
     -
     - 5,954 (56%)
   * - clock tree and repair
     - ``4_cts``
     - -11.3
     -
     - 0.1
     -
     - 6,127 (58%)
   * - global route and repair
     - ``5_1_grt``
     - -7.9
     - -0.07
     - -3.4
     - no overflow (M2 46%, M3 42%)
     - 6,407 (61%)
   * - detailed route
     - ``5_route``
     - 2.4
     - 0
     - -2.9
     - 0 markers after 5 passes
     -
   * - leakage recovery
     - ``5_4_recover``
     - 1.7
     - 0
     - -2.9
     - same wires
     -
   * - last repair
     - ``5_5_eco``, ``6_final``
     - 1.7
     - 0
     - 0.4
     - same wires
     -

Placement and tree figures use placement parasitics, and the global-route figures the router's estimate. The
die is 105.03 um square (core 102.87 um, 381 rows). Editing the lane SDC made the flow synthesize again, because
the flow's clock period file depends on the SDC, and the second synthesis (46,916 cells, 6,106.2 um² with scan
flops) was not identical to the first (46,920 cells, 6,100.8 um²). The floorplan generator then sized the core
one row larger than in lane-6.

Leakage recovery
================

The recovery stage (``flow/rast_lane/recover.tcl``) swaps cells to RVT, and SLVT cells to LVT, in batches by
slack, and re-times both corners after each batch. A batch that breaks the setup or hold margin is taken back.
Flops and clock cells are left alone. A swap keeps the footprint, so the wires stand.

.. list-table::
   :header-rows: 1

   * - database
     - RVT
     - LVT
     - SLVT
     - leakage SS (mW)
     - leakage FF (mW)
     - setup SS (ps)
     - hold FF (ps)
   * - ``5_route``
     - 32,748 (66.7%)
     - 6,784 (13.8%)
     - 9,532 (19.4%)
     - 0.708
     - 0.065
     - 2.4
     - -2.9
   * - ``5_4_recover``
     - 40,535 (82.6%)
     - 7,262 (14.8%)
     - 1,267 (2.6%)
     - 0.273
     - 0.019
     - 1.6
     - -2.9

Hold
====

The flow's hold repair after the tree ran 2,600 iterations, and for about 1,600 of them the worst endpoint stayed
at the D pin of ``lane_enable`` (-33.5 ps) while buffers went in elsewhere. The free-running branch that clocks
``lane_enable`` and the reset register gets 14 delay buffers from latency balancing, so it is clocked after the
mean and the port's hold needs about seven buffers. After routing, the last misses were ``lane_enable`` D
(-2.87 ps) and its scan input. The last repair (``flow/rast_lane/eco.tcl``) swapped ``lane_enable`` to RVT,
which keeps every wire. A first attempt with hold buffers and a fresh global route stopped with 520,261 router
markers halfway through its first pass and was abandoned.

The flow's own final report reads hold at the scan input of ``lane_enable`` at -6.46 ps, because it reads the
SDC written after the tree and one SPEF for both corners. The fast view session, which reads the extracted
parasitics for its own corner, reads +0.36 ps at D and +0.96 ps at the scan input.

Views
=====

``make views-lane`` wrote ``rast_lane.lef`` and the slow, fast and typical Liberty from ``6_final``, one corner a
session and with undriven inputs, and copied the netlist, SPEF, SDC and GDS beside them. Detailed routing took
91 minutes on 8 threads, at 15.2 GB.

Sign-off
========

The first sign-off run showed about 20,500 minimum-area and corner-spacing markers on M2 to M4 and six M2
shapes missing from the GDS. The recovery and repair sessions had extracted parasitics before writing their
databases, which dropped the router's small patch shapes. ``flow/rast_lane/session.tcl`` now writes the
database first. Recovery, the last repair, the final stage, the views and ``signoff run signoff/rast_lane.toml
--record`` were run again (``build/lane_signoff``, 1,181 s); the figures above are from that rerun.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - passed
     - lock, placement, design, size, grid, structure, crossings, bench, equiv, parasitics, corners, coverage,
       mutants, lvs, exceptions, constrained, sdc, gatesim, routing, drc, power, ir
   * - open (listed)
     - slack: hold -1.6 ps at FF on the scan input of ``lane_enable``, 1 of 8,763 endpoints; electrical: 12
       pins on the ``scan_en`` tree at 324 ps against the 320 ps slew limit
   * - failed
     - clocks: port skew 60.7 ps at SS against 50 ps, on the reset and ``lane_enable`` registers of the
       free-running branch; rtl: 117 of 4,521 registers' next states differ from the RTL in the arithmetic
       of setup and the block test, while equiv and the gate-level bench pass; record and the routing and
       lvs pending rows, which this run cleared

::

  FAIL  clocks       8 of 10 items passed, 849 s
        fail port_skew/func/SS/clk: 0.060702 ns (at most 0.05), reset$_DFF_P_/CLK at 0.4224, mean 0.3617
  FAIL  rtl          4 of 5 items passed, 982 s
        fail registers: 117 of 4521 registers' next states differ from the RTL: block_test.base[0], ...
  PASS  drc          3 of 3 items passed, 1009 s
        note: the deck ran on 36 of the die's 121 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1181 s
  SIGNOFF FAIL rast_lane (not signed off): 20 passed; failed: rtl, routing, lvs, clocks, record;
        open: slack, electrical

``runs/signoff.csv`` holds the figures that this run recorded (written by ``signoff run --record``). The DRC
deck ran on 36 of the die's 121 windows. Not done: the ``rtl`` difference was not traced, and the hold, slew
and port-skew misses need a buffer ECO with a routing pass on the free-running branch and the ``scan_en``
tree.
