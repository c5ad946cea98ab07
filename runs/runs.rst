====
Runs
====

Every run that decided something, in order. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
derates and 30 ps setup uncertainty, with ideal clocks before the tree. Hold is at the same corner before
the tree. Overflow is the global placer's routability estimate (overflowed tiles); no run has been globally
routed yet, so the DRC column is empty. Area is the synthesized cell area.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
     - record
   * - lane-1
     - first lane version
     - detailed placement
     - -163.2
     - -69.4
     - not read
     - not read
     - not run
     - 5,862
     - ``lane_place.rst``
   * - lane-2
     - 3914bb2
     - clock tree, repair stopped
     - -88.7 (global placement), -258.7 (tree)
     - -16.0, -28.2
     - -77 (tree)
     - not read
     - not run
     - 5,800
     - ``lane_place.rst``
   * - lane-3
     - mixed
     - global placement
     - discarded
     -
     -
     -
     - not run
     -
     - ``lane_place.rst``
   * - lane-5
     - 8e26609
     - global placement
     - -23.2
     - -0.27
     - +19.6
     - 19 tiles (0.06%)
     - not run
     - 5,849
     - ``lane_place.rst``
   * - lane-6
     - ed99876
     - global placement
     - -36.6
     - -0.80
     - +16.8
     - 47 tiles (0.14%)
     - not run
     - 5,782
     - ``lane_place.rst``
   * - top trial
     - working tree, not pinned to a commit; tile abstract of lane-1
     - detailed placement
     - -320.3
     - -26.5
     - -11 (SRAM pins)
     - not read
     - not run
     - 56,025 (with macros)
     - ``top_place.rst``

The bench and mutant runs are recorded in ``bench_mutants.rst``.
