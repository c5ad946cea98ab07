===========================================================
The tiles' clock: a split after a common trunk, at the tree
===========================================================

Top-18's last setup miss (-2.33 ps at SS, ``u_lane6/head_valid[0]`` into ``u_lane1/head_pop[3]``) lies between
two tiles whose clock branches part at the root's first buffer. The trial asks how much of that a later split
would give back, on a copy of top-19's tree database (``4_cts``, commit a765b65, the same figures as top-17's),
with ``flow/rast_top/trial_tile_trunk.tcl`` (OpenROAD, 2 threads, slow corner, placement parasitics, 4 min a
run). It is not part of the flow.

The tree as built
=================

``clkbuf_0_clk`` (arrival 120.5 ps) feeds ``clkbuf_1_0_0_clk`` for the west half and ``clkbuf_1_1_0_clk`` for
the east half (160.5 and 160.4 ps), and from each of these two chains go to the tiles: ``u_lane0``/``u_lane1``
and ``u_lane6``/``u_lane7`` through three repeaters and the tile's own BUFx8 (279.4 and 277.1 ps at the pins),
``u_lane2`` to ``u_lane5`` through one repeater and two balancing stages (267.6 to 268.9 ps). On the path from
``u_lane6`` into ``u_lane1`` the common path ends at ``clkbuf_0_clk``: 156.6 ps of launch branch at the late
derate against 140.5 ps of capture branch at the early derate, and 13.6 ps credited.

Results
=======

Worst slack into each tile's merge inputs (``head_pop``), in ps; "trunk" hangs the first buffer of each of the
four tile chains on one net driven by BUFx8 stages at (285, 112) um:

.. list-table::
   :header-rows: 1

   * - into
     - as built
     - trunk of 1 stage after ``clkbuf_0_clk``
     - trunk of 2 stages after ``wire34039`` (in place of ``clkbuf_0_clk``)
   * - ``u_lane0``
     - 15.6
     - 18.8
     - 18.7
   * - ``u_lane1``
     - 13.7
     - 16.9
     - 16.8
   * - ``u_lane2``
     - 49.5
     - 52.1
     - 52.1
   * - ``u_lane3``
     - 15.0
     - 17.6
     - 17.5
   * - ``u_lane4``
     - 32.3
     - 29.9
     - 29.8
   * - ``u_lane5``
     - 12.0
     - 9.6
     - 9.5
   * - ``u_lane6``
     - 10.5
     - 13.8
     - 13.7
   * - ``u_lane7``
     - 11.6
     - 11.9
     - 11.9
   * - tile pins (ps)
     - 267.6 to 279.5
     - 285.9 to 298.6
     - 267.6 to 280.3
   * - worst slack of the top, TNS
     - -13.29 ps, -0.590 ns
     - -12.81 ps, -0.534 ns
     - -13.34 ps, -0.590 ns

Paths between the halves gain 2.5 to 3.2 ps, the 5% derates of the level-one buffer that both branches no longer
carry apart. Paths within the east half (``u_lane6`` into ``u_lane4`` and ``u_lane5``) lose 2.4 to 2.5 ps,
because their common path used to run to ``clkbuf_1_1_0_clk`` beside their chains, and now ends at the trunk's
output with the wire to the chains' first buffers apart. A second trunk stage adds common delay only and gains
nothing more; the first variant also clocks every tile 19 ps later, which moves the port and bus paths.

The worst merge slack over all tiles goes from 10.5 to 9.5 ps at this estimate, so the trunk as tried is not
taken into the flow. What a path between tiles loses is 5% of each branch below its split, so a variant must
make those branches shorter and move the delay that the tiles need above the split.

Shorter branches
================

Two more runs took out of the chains, on top of the trunk after ``clkbuf_0_clk``, the BUFx8 beside each outer
tile's pin (``clock_balance_tile_669``, ``670``, ``675``, ``676``, 32 to 35 ps each) and the first balancing stage
of each inner tile (``clock_balance_stage_681`` to ``684``) (``TRUNK_BYPASS``):

.. list-table::
   :header-rows: 1

   * - into
     - as built
     - trunk of 1 stage, shorter branches
     - trunk of 2 stages, shorter branches
   * - ``u_lane0``
     - 15.6
     - 21.4
     - 21.3
   * - ``u_lane1``
     - 13.7
     - 19.7
     - 19.6
   * - ``u_lane2``
     - 49.5
     - 54.4
     - 54.3
   * - ``u_lane3``
     - 15.0
     - 19.8
     - 19.8
   * - ``u_lane4``
     - 32.3
     - 31.9
     - 31.8
   * - ``u_lane5``
     - 12.0
     - 11.5
     - 11.5
   * - ``u_lane6``
     - 10.5
     - 11.5 (from ``u_merge.visit[1][2]``)
     - 15.4
   * - ``u_lane7``
     - 11.6
     - 10.7 (from ``u_merge.visit[1][2]``)
     - 14.9
   * - tile pins (ps)
     - 267.6 to 279.5
     - 261.8 to 275.1
     - 286.9 to 300.2
   * - worst slack of the top, TNS
     - -13.29 ps, -0.590 ns
     - -18.03 ps, -0.646 ns
     - -12.81 ps, -0.534 ns

With two trunk stages the paths between the halves gain 4.8 to 5.9 ps (``u_lane6`` into ``u_lane1`` +5.9 ps,
against top-18's routed miss of -2.33 ps), the east pairs lose 0.5 ps, and the worst merge slack over all tiles
goes from 10.5 to 11.5 ps. With one stage the tiles are clocked about 6 ps early and the merge's own registers
into ``u_lane6`` and ``u_lane7`` become the worst, and the top's worst path loses 4.7 ps. The two-stage tiles
arrive up to 21 ps after the balancing target of 279.0 ps (its tolerance is 17 ps), so the balancing's target
would have to move with it. The same two-stage run at FF (``TRIAL_CORNER=FF``, the tile's fast view) reads the
worst hold into the tiles at 57.1 ps as built, 33.2 ps with the trunk alone and 45.1 ps with the shorter
branches, all at ``u_lane0/bus_data[475]``; the top's worst hold at FF before the tree hook's hold repair goes
from -18.33 to -13.53 ps. This is the next change to build into the tree's hook (``cb_balance_tiles``) and
judge through global routing.
