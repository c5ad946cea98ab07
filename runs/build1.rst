=======
build-1
=======

The first build of both levels from a clean clone by ``make signoff``: commit a765b65, cloned into an empty
folder with ``build/`` linked to an empty folder outside the clone, started at 12:20:13 on 2026-12-23 on a
machine of 15 cores (Xeon at 2.0 GHz) and 47 GiB. The lane tile of this build is run lane-13 and its top is
run top-19. The lane runs on 8 threads and the top on 12, as the Makefile pins them.

The machine's databases of earlier runs were lost with the machine before this session, so nothing was reused.

Lane-13
=======

Stage times, from the build's time-stamped log:

.. list-table::
   :header-rows: 1

   * - stage
     - lane-13
     - lane-12
   * - synthesis
     - 3 min 40 s
     - 1 min 34 s
   * - floorplan and grid
     - 4 min 24 s
     - 1 min 4 s
   * - global placement, repair, detailed placement
     - 18 min 8 s
     - 6 min 20 s
   * - clock tree
     - 6 min 39 s
     - 2 min 48 s
   * - global routing
     - 12 min 59 s
     - 4 min 59 s
   * - detailed routing
     - 1 h 17 min 44 s (1 h 12 min 7 s in the router, 9 passes)
     - 29 min 42 s
   * - leakage recovery and ECO
     - 10 min 20 s
     - 5 min 12 s
   * - final report and GDS
     - 5 min 14 s
     - 2 min 9 s
   * - views (one corner a session)
     - 4 min 11 s
     - 2 min 11 s
   * - total, checkout to views
     - 2 h 26 min 30 s
     - 1 h 0 min

The tile repeats lane-12 (and lane-10 and lane-11) to the digit: the final report reads worst setup slack
+5.28 ps, and the sign-off figures below equal lane-12's. Detailed routing took 2.6 times as long as on
lane-12's machine (14,576, 2,016, 1,373, 80, 18, 13, 5, 5, 0 violations in its nine passes).

Sign-off
--------

``make signoff`` ran the tile's sign-off beside the top's build (``signoff run signoff/rast_lane.toml -j 3
--out build/lane_signoff``, 14:46:43 to 15:32:02)::

  figures: ... synth_cells=47118 die_area_um2=11031 core_area_um2=10582 cell_area_um2=6396.9
           wire_length_um=1.8963e+05 power_mw=15.507 period_ns=1 setup_slack_ns=0.00528 hold_slack_ns=0.003682
           timed_endpoints=18070 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The release bars (``signoff run signoff/rast_lane.toml --release -j 3 --out build/lane_release``, 14:53 to
15:40) gave the same figures and::

  SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``record`` passes in both: the figures equal those that ``runs/signoff.csv`` holds from lane-12. A first start
of the release run with ``--record`` as well was refused by the command ("CI and releases compare figures with
the record; write it in a run of your own"), so the record was not rewritten. Static drop 0.35% (``ir``).

Project checks on the tile
--------------------------

- Vt mix and leakage (``make check-vt-lane``): passes; 85.2% RVT, 14.5% LVT, 0.3% SLVT in the final database,
  leakage at SS 273.3 uW before recovery and 216.9 uW after it, setup +5.3 ps at SS and hold +3.7 ps at FF in
  the final database. The table is in *Kilcullen-RAST threshold-voltage mix and leakage*.
- Scan shift (``make check-scan-lane``, Icarus): passes; chain 0 shifts 2,188 flops and chain 1 2,187, each
  pattern intact at ``scan_out``.
- Floorplan check (``tests/check_floorplan.py lane`` on the synthesized and final databases): 18 passed,
  0 failed.
- Hand-off views of the tile: the eight files that ``make handoff`` takes from the tile (LEF, slow, fast and
  typical Liberty, netlist, SPEF, SDC, GDS) were read back by ``checks/readback.py`` (0 failed: each Liberty with
  the LEF and the netlist in OpenROAD, 854 signal pins in each; the GDS outline 105.030 um square as in the LEF
  with every pin labelled), and ``checks/manifest.py`` listed them (8 files, commit a765b65, tree clean).

Top-19
======

``make final-top`` started at 14:46:43, once the tile's views were written:

.. list-table::
   :header-rows: 1

   * - stage
     - top-19
     - top-17
   * - synthesis and scan replacement
     - 4 min 9 s
     - 18 min for synthesis, floorplan and placement
   * - floorplan and grid
     - 3 min 42 s
     -
   * - global placement, repair, detailed placement
     - 36 min 52 s
     -
   * - clock tree with its hook
     - 26 min 11 s (15:31:29 to 15:57:40)
     - 12 min 11 s
   * - global routing with its hook
     - 1 h 14 min 34 s (15:57:42 to about 17:13)
     - 43 min 34 s (top-18)
   * - detailed routing
     - started about 17:13, stopped at 17:38 in its first pass
     - 36 min 35 s (top-18)

After the tree the hook's repair inserted 4,305 hold buffers and left setup +1.10 ps and hold -18.33 ps at the
flow's corners, top-17's figures exactly: the top repeats top-17 through the tree on another machine, from an
empty folder and lane-13's views.

The tree's log gives the tile clock pins' arrivals at the flow's estimate (``cb_balance_tiles``, tolerance
17 ps about a target of 279.0 ps): ``u_lane0`` and ``u_lane1`` at 279.2 ps and ``u_lane6`` and ``u_lane7`` at
277.3 ps with no stage, ``u_lane2`` to ``u_lane5`` at 265.7 to 268.4 ps after two stages each. Every tile's pin
is reached by a branch of its own from the root's first buffer, so a path between two tiles is credited only
that buffer as common path, and the 5% derates act on the rest of both branches (about 17 ps on top-17's
worst path). Routed top-18 read ``u_lane6``'s pin 40.2 ps after ``u_lane1``'s on its worst path, 12.8 ps of it
credited.

The global-route hook repeats top-18's figures as well: eight repeater moves kept (TNS -0.4332 to
-0.4062 ns, worst -68.05 ps unchanged), 34 halfway repeaters taken out again (-123.65 ps with them), 3 slew
violations after the moves, and -63.83 ps at the stage's end on the bus into ``u_lane6`` (``bus_data[393]``),
with hold at FF +20.00 ps, no overflow and 1,175,663 um of wire as in top-17. The top's flow repeats on
another machine from an empty folder through global routing. The flow scripts of a765b65 are those of
top-18's stages (7d70855), so top-18's routed and ECO figures are what this build is expected to give; it has
not shown that beyond global routing.

The top's placement took 36 min 52 s, where top-17's synthesis, floorplan and placement together took 18 min.
At that rate the top's remaining stages, which took top-17 about 2 h 40 min to GDS, take more than six hours
here: detailed routing began about 17:13, 4 h 53 min after the build's start, and the build could not reach
the top's sign-off within the session. The build was stopped at 17:38, in detailed routing's first pass, to
give the machine's cores to the CI run of the final commit. The build folder lies
outside the checkout, and ``make signoff`` resumes from the last finished stage where that folder survives; it
did not survive the last change of machine.
