=====================================================
Top-9: the crossing under a partial blockage
=====================================================

Run top-9 took ``rast_top`` at commit f98fba2 (top RTL a174f80, lane-9 views) with ``make route-top`` in
``build/top9`` on 12 threads, beside run top-8's detailed routing. It differs from top-8 in one point: the
crossing of the spine and the centre column keeps its rows under a partial placement blockage of 30%
(``create_blockage -max_density 30``), because top-8's removed rows had packed the rows beside the crossing to
97%.

Detailed placement then stopped as in run top-7 (DPL-0033): it counts the rows under any blockage as blocked,
and the tap and end cells that the floorplan had put in the crossing's rows failed its check. The blockage
only serves the global placer, so the flow now takes it off in the hook after global placement (commit
002f338). In this run it was taken off ``3_4_place_resized.odb`` by a one-line script (the database with the
blockage was kept aside), and the run resumed at detailed placement. The placement repair, which ran with the blockage present, does not read blockages.

Placement
=========

The global placer raised the east fence's target to 0.53 (GPL-0302). Placement repair took setup from
-260.6 ps (``u_output.port_data[18]`` from ``quad_ready``, 866 endpoints) to -3.4 ps, with three endpoints left
on ``quad_valid[3]``.

Cell area of the centre column after detailed placement, in 2.7 um bands of rows:

.. list-table::
   :header-rows: 1

   * - y (um)
     - top-8 (rows removed)
     - top-9 (partial blockage)
   * - 98.3 to 101.0
     - 37.6%
     - 34.4%
   * - 101.0 to 103.7
     - 57.5%
     - 34.0%
   * - 103.7 to 106.4
     - 78.4%
     - 31.3%
   * - 106.4 to 114.5 (crossing)
     - no rows
     - 17.1% to 24.2%
   * - 114.5 to 117.2
     - 26.9%
     - 44.8%
   * - 117.2 to 119.9
     - 95.6%
     - 41.9%
   * - 119.9 to 122.6
     - 51.7%
     - 35.2%

No band of the column is above 45%.

Clock tree
==========

The post-tree hook hung the eight SRAMs as in top-8 and gave four registers that the tree had left on inner
nets their own leaf buffers. Setup repair took -98.1 ps (``u_input.register_data``, 1,441 endpoints) to
+10.4 ps. Hold repair found -86.5 ps at an SRAM write pin (TNS -33.4 ns) and inserted 2,961 hold buffers
(top-8: 3,835; top-4: 7,580). After detailed placement: setup +7.5 ps and hold +14.4 ps.

Global routing
==============

No overflow after 4 extra passes (247 s), with 1,104,854 um of wire, against 11 passes, 638 s and 1,140,686 um
in top-8 and 6 passes in top-4. The repair with global-route parasitics took setup from -87.5 ps
(``u_input.register_data``, 1,285 endpoints) to +9.8 ps, and hold from 543 endpoints to +9.9 ps with 79 hold
buffers. The stage took 2,386 s.

The global-route usage of the crossing's window (``runs/top9_crossing.png``, ``make picture-congestion`` on
``5_1_grt.odb``) has no full band beside the crossing, as top-8's had (``runs/top8_crossing.png``). The column
reads 80% to 100% throughout, with single full gcells. Detailed routing started as the session ended and was
lost with it.

Detailed routing
================

Detailed routing was run again from ``5_1_grt.odb``, in a worktree of commit 75c96ce (the flow of f98fba2 with
002f338), with no pass bound, on 12 threads (``make do-5_2_route do-5_3_fillcell do-5_route`` in the flow's
makefile). It converged:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations after the pass
     - 15,346
     - 3,640
     - 3,414
     - 170
     - 16
     - 6
     - 0

It took 1 h 36 min, passes 0 and 1 about 35 minutes each, at a peak of about 21 GB. Top-8 left 9,319 after its
third pass, top-4 15,179. The partial blockage over the crossing is therefore the floorplan that the top is built
with.

The machine that held the build was replaced before recovery, the ECO and GDS had run, and the routed database
and its log were lost with it; the figures above were read from the router's log while the run went on. No
sign-off run was made on it. The next top run (top-10) rebuilds both levels from the checkout.
