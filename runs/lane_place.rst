=====================
Lane tile placement
=====================

These runs took ``rast_lane`` through synthesis, floorplan and placement at 1.0 GHz with scan flops, the
clock gates, 5% OCV and 30 ps uncertainty, and decided the RTL changes that brought placed slack within 5% of
the period. Each run is ``make place-lane`` (Makefile) in its own build folder. Timing was read with
``flow/scripts/placed_timing.tcl`` on the global-placement database with placement parasitics at SS.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - cell area (um²)
     - tile outline (um)
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - lane-1
     - first lane version
     - 48,831
     - 5,862
     - 104.8
     - -163.2
     - -69.4
     - not counted
   * - lane-2
     - 3914bb2
     - 47,520
     - 5,800
     - 104.76
     - -88.7
     - -16.0
     - 540
   * - lane-5
     - 8e26609
     - 47,741
     - 5,849
     - 105.57
     - -23.2
     - -0.27
     - 27
   * - lane-6
     - ed99876
     - 46,920
     - 5,782
     - 104.76
     - -36.6
     - -0.80
     - about 40

Lane-6 is the placement of the current RTL. Its worst endpoints at global placement were::

  block_test/base[45]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)            930.34  966.94  -36.60 (VIOLATED)
  block_test/depth_walk/offset[109]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 941.16  974.93  -33.77 (VIOLATED)
  setup/edge_digits_x[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)        941.34  970.08  -28.74 (VIOLATED)
  quad_queue/write_select[10]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)   936.10  960.66  -24.56 (VIOLATED)

The floorplan check passed all 18 items on lane-6: starting utilization 58.0% (6,101 um² with scan flops in a
102.6 um core, 104.76 um die), pins on the south and east edges, supply pins on M5, two chains of 2,188 and
2,187 flops.

Causes and fixes
================

Lane-1 missed by 163 ps on the depth walk, which added, rounded and clamped in one stage (20 levels from
``depth_walk/value`` to ``block_depth``). The depth step and the rounding were split over the two block-test
stages and the setup products were reduced in carry-save form (3914bb2).

Lane-2 reached -88.7 ps at global placement. Of 540 failing endpoints, 256 were ``head_data`` outputs, 187 in
the block test, 47 in setup and 38 in the queue. A probe run of the tree showed two structural faults that no
repair could fix. The pop reached the per-entry clock-gate enables of the queue, which are clocked about
170 ps before the flops (-258.7 ps), and ``cfg_lane_enable`` reached the tile's root clock gate, which is
clocked about 300 ps before the mean register arrival (-106.5 ps). The queue now stores data in twelve slots
for eight entries, so the pop reaches only pointers and flags (d747644), and the lane enable is registered at
the tile boundary (aa3a8c6). The ``head_data`` budget was raised from 100 ps to 200 ps after the clock,
because 70 ps cannot hold a flop's clock-to-output and the port buffer that sign-off requires, while the
top's data select has most of a clock (Kilcullen-RAST design review, DR-17).

Lane-3 was discarded. The RTL changed under it during the run, the flow synthesized again between the
floorplan and placement, and the floorplan check caught the mismatch (starting utilization 54.1% against
58%). Runs since then build from a separate work tree of one commit.

Lane-5 and lane-6 took the setup-to-block-test loads apart (8e26609, ed99876): the area sign and zero tests
read the carry-save pair, the clip shift joins the edge origin's rows, the top-left bias became a carry-in,
step selects are loaded one-hot a clock ahead and the head flags are stored inverted so that the flop drives
the port. Both are within 5% of the period at global placement. Lane-6 is 13 ps worse than lane-5 on the
same kind of path, which is within the spread that synthesis shows between versions of the RTL.

Not run or open
===============

Detailed placement, the clock tree and repair of lane-6 were started after this record. Hold was read only at
SS with ideal clocks. The cell count is 80% above the plan's 26,000 cells, which the specification now states
(Kilcullen-RAST specification, section Tile outline).

.. image:: lane_place.png
