==============================
Top with the lane-6 tile: top-2
==============================

Run top-2 took ``rast_top`` from synthesis through scan, placement, the clock tree and global routing, in
``build/top`` with the RTL of 1c56c9b and 4 threads. Its tile views came from a lane placement and clock tree
of the same RTL built for this run (``build/tlane``, a 104.76 um tile), not from the routed lane-7 tile, which
came out one row larger (105.03 um). Every figure below rests on those abstract views and on the SRAM's
typical-only model, so each is an estimate. Setup is at SS with 5% OCV and 30 ps uncertainty.

.. image:: top_route.png

View fault
==========

The first placement-stage Liberty of the tile carried a ``max_clock_tree_path`` of 12,537 ps on ``clk``, the
delay of the unbuffered clock net before the tile's tree. OpenSTA takes it off every clock-to-output arc, so the
head flags left the tile at -12,412 ps and every path launched in a tile read about 12 ns of slack. The first
placement was therefore timing-driven without the merge loop. The lane's view script now writes pre-tree views
with ideal clocks, and these figures use views without the two clock-tree-path groups.

Merge loop
==========

With the tile's flags in registers by distance, the tile's two shares are within budget: clock to flag 125 ps
against 150, pop setup 295 ps against 300. The top's share was 790 to 870 ps against 550, of which 600 to 660
ps was choice logic (about fourteen levels from a head flag to ``head_pop``) at RVT and LVT.

::

  Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_lane6 (rising edge-triggered flip-flop clocked by clk)
     121.1  121.1 ^ u_lane0/head_valid[2] (rast_lane)
      62.8  249.8 v _24588_/Y (INVx1_ASAP7_75t_R)
      96.1  345.9 v _24589_/Y (OR3x1_ASAP7_75t_R)
      ...
      26.7  973.2 ^ u_lane6/head_pop[0] (rast_lane)
    -272.6   slack (VIOLATED)

The plan allows SLVT on the loop's cells. Swapping the 524 cells that lie on a path from a head flag to a pop
to SLVT on the same placed database gave +6.0 ps on the worst loop path before any repair. The floorplan stage
now makes that swap (``flow/rast_top/loop_vt.tcl``, 433 cells on the second synthesis).

.. list-table::
   :header-rows: 1

   * - database
     - loop, worst (ps)
     - loop, best tile (ps)
     - method
   * - first placement, RVT and LVT
     - -284.0
     - -237.9
     - top with tile Liberty
   * - first placement, flat
     - -225.6
     - -203.1
     - both netlists, placement parasitics
   * - second placement, loop at SLVT
     - -59.2
     - -10.3
     - top with tile Liberty
   * - second placement, flat
     - -8.4
     - +18.8
     - both netlists, placement parasitics
   * - clock tree, repaired
     - +12.1
     - +29.8
     - top with tile Liberty, propagated clocks

The flat figures are better because the Liberty's pop setup is a worst-case table value.

Congestion
==========

Global routing of the first placement with the stock settings overflowed by 117,072 (M6 86,356, M4 23,942, M2
6,154) over the tile rows next to the spine. The router counted 3 tracks of M6 per gcell over the tiles where the
layer has 8.9. Its default via above M6 is wider on M6 than the layer's pitch allows, which makes M6 a
transition layer, and the router halves such a layer over every macro obstruction on the layer below, on top of
the stock 25% adjustment. No signal drops to M5 inside a tile, so that reserve is not needed there.

``flow/rast_top/pre_global_route.tcl`` names the first via above each layer as the router's default, which leaves
M2 to M5 as before and gives M6 its real track count, and sets no adjustment on M6 and M7.
``post_global_route.tcl`` removes the property again.

.. list-table::
   :header-rows: 1

   * - settings (first placement, two extra iterations)
     - M6 resources
     - M6 overflow
     - total overflow
   * - stock
     - 1,270,590
     - 86,356
     - 117,072
   * - M6 and M7 adjustment 0
     - 1,774,358
     - 44,308
     - 52,307
   * - and the default via above M6
     - 3,031,154
     - 32
     - 67

The flow's own global route of the second placement had no overflow on any layer (M6 at 22.6%).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - note
   * - placement, second run
     - -364 (flat -145.5 before repair)
     - -763
     - not judged
     - ``scan_en`` tree unrepaired; ``quad_valid`` reset gating -145
   * - clock tree and repair
     - -19.2
     - -0.33
     - +33.1
     - 6,091 hold buffers on the SRAM write data and ``prim_data``
   * - global route, no repair
     - -99.6
     - -16.4
     - -50.4
     - no overflow; 45,347 standard cells, 4,702 um²

The tree builder put the eight tiles on a macro tree (clock pins at 175 to 270 ps) and the registers on their
own (790 to 865 ps), and inserted ten delay buffers to balance them against the tiles' insertion delay of 382
to 506 ps. The SRAMs hang on the register tree.

The global-route stage's repair ran 44 minutes to -45.9 ps (``quad_valid[1]``), and the process then crashed in
``check_antennas`` (signal 11 in ``dbTechVia::getTopLayer``), because the router's default vias have none above
M6 during that stage. The antenna pass after global routing is now off; the one after detailed routing stays.
The rerun skipped the stage's repair for time.

``quad_valid`` and ``prim_ready`` miss because each is gated after its port register by the synchronized reset,
which comes from the centre column about 250 um away, through the four-clock stretch.

Not run or open
===============

Detailed routing of top-2 reached 30% of its first pass with 5,729 violations and was then stopped, so top-2
has no DRC count. A run on the lane-7 views (top-3, ``build/top_final``) reached global placement, where the
flat merge loop read +11.8 to +99.1 ps; its flat check also found 3,872 drivers without parasitics at that stage,
which were not looked into, and the run was stopped there. top-2 cannot be signed off against
the routed tile, because the lane-7 tile is 105.03 um square and 804 of its 856 pins lie elsewhere: the top has
to be floorplanned and placed again from the lane-7 LEF, which gives a die of 533.952 um by 222.480 um. The
top's leakage recovery, GDS, hand-off and whole sign-off run have not been made.
