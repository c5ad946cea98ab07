======
top-21
======

The top built again after a second change to ``rast_ring`` (8677c09), on lane-15's views, on the machine of
top-20 (15 cores, AMD EPYC, 47 GiB). The tile's RTL is unchanged, and lane-15 stands as the signed-off tile.

Commit handshake after a core reset, again
==========================================

Run top-20's RTL (fa21d36) gave each ring-side handshake an ending phase, but a core reset still cleared the
commit acknowledge and restarted the core's request synchronizer. A request that was still high after the
release was therefore acknowledged a second time. The ring side ended its handshake on the first acknowledge,
and its ending phase closed at the first low sample of the synchronized acknowledge, which fell in the gap that
the reset left between the two. A write of 1 to bit 0 at that edge raised a new request while the second
acknowledge was still in the ring side's synchronizer; the request dropped one ring clock later, and the core,
which had seen it with the block full, withdrew: ``prim_ready`` rose with quads still held at the east port,
nothing loaded, and the contract error stayed set.

The change (8677c09) removes the cause on the core side, as the snapshot handshake already had it: the commit
acknowledge and its request synchronizer have no core reset. The acknowledge rises only with a load out of reset
(``commit_take`` now includes the synchronized reset) and falls only after the request, so the core
acknowledges each request once. A commit loaded before a core reset is no longer repeated; one pending through
the reset stays pending and loads in the first clock after the release, so ``prim_ready`` rises one clock later
than after a reset without a commit, and no record takes the reset configuration. The ring side is unchanged.

Checked by reading the RTL: the snapshot handshake already had this form; a ring reset drops the request in its
first ring clock, and the core drops the acknowledge within three clocks, inside the ring reset's four ring
clocks, so the ring side leaves the reset with the acknowledge low.

Bench
=====

The ``core_reset`` run ends with a second sweep, the commit restart sweep (365170d): a write of 1 to bit 0
served at ring edge R0 commits the unchanged shadows, which the core loads at once; ``rst_n`` falls 2 to 20
clocks after R0 (step 2) for 1 to 13 clocks (step 3); with the east port stalled, one beat brings a primitive out
of contract and one with a quad as soon as the reset has released; a second write of 1 is served at R1 to R9,
and every other ring edge reads register 3 (450 points). The checks: once ``prim_ready`` has fallen after the
second write with the quad's primitive accepted, bit 0 reads 1 and ``prim_ready`` stays low while the quad is
owed; the first read of 0 after the fall shows the contract error cleared by the load (set, if the primitive out
of contract was accepted after the fall); a write that follows a read of 0 reads 1 for four edges. The record
that waits through the run's first core reset, with a commit pending in the core, is now expected three clocks
after the release instead of two.

Verilator, with the sign-off's flags, ``core_reset`` alone:

.. list-table::
   :header-rows: 1

   * - RTL
     - points failing
     - failure lines by kind
   * - 7d37d08 (fa21d36's ``rast_ring``), with the first-access check at two clocks
     - 147 of 450 (writes at R1 to R4)
     - 948 ``prim_ready high ... while a commit waits for 1 quads in flight``; 118 ``bit 0 reads 0 ... while
       prim_ready is held for a commit and a quad is owed``; 119 ``bit 0 reads 0 at Rn, n edges after a write
       of 1 that found no commit pending``; 39 and 2 with the contract error read 0 and 1 against the expected
       value
   * - 8677c09
     - 0 of 450 (``core_reset`` 5.5 s, 173 us simulated)
     - ``commit restart sweep: 450 points passed``

The first sweep (266 points) passes on both. The failures at R1 and R2 on the old RTL are the load repeated
after the reset with the quad already accepted, which the core then withdrew when the ring side dropped the
request on the acknowledge from before the reset; those at R3 and R4 include the write that the repeated
acknowledge ended one ring clock after its request.

``signoff run signoff/rast_top.toml --only lock,design,bench,coverage,mutants -j 3`` at 365170d (8677c09's RTL):
bench 16 of 16, coverage 100% of 967 lines and 278 branches, mutants 28 of 30 and 18 of 20 in control (the same
four survivors as top-20's run: ``u_lane2.lane_enable`` stuck at 1, one SRAM read-data bit stuck at 1, ``!last``
stuck at 1 in ``u_lane3``'s depth walk, ``u_lane4.block_test.pass`` stuck at 0). The ring chain bench
(``make ring-chain``) and the four-state check (``make xcheck``) pass.

The sweep's limits: ``clk`` and ``ring_clk`` keep one phase, so the reset moves in whole clocks and in steps of
two; the primitives are sent at the release, so writes at R1 to R3 often come before the block holds the quad,
and those points check only the handshake; the snapshot handshake and a ring reset during a commit have no sweep
of their own.

Top-21
======

``make final-top`` (12 threads) at 8677c09, started at 14:08 from an empty top folder (top-20's folder kept
aside), with lane-15's views.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, scan replacement, floorplan
     - 14:08 to 14:10
     -
   * - placement
     - 14:10 to 14:22
     - timing repair stopped at -137.1 ps at SS on ``quad_valid[1]`` (top-20: -95.7 ps on ``u_output.port_data``)
   * - clock tree and its hook
     - 8 min (14:22 to 14:30)
     - 6,364 hold buffers; port registers -25.6/+19.1 ps about their mean after the tree; the hook's repair
       started at -247.6 ps on ``u_counters.stalls[31]`` and left -88.4 ps; setup -90.69 ps at SS, hold
       -20.52 ps at the stage's end (top-20: -15.81 ps, -19.69 ps)
   * - global routing and its hook
     - 55 min (14:30 to 15:26)
     - no overflow, 1,153,770 um; the repair left -42.6 ps and -73.1 ps after slew repair; five repeater moves
       undone (-47.49 to -119.79 ps); two halfway repeaters kept (-83.70 to -56.73 ps); -56.73 ps at SS,
       TNS -9.26 ns, hold +20.00 ps at FF at the stage's end (top-20: -19.98 ps, TNS -0.671 ns)
   * - detailed routing
     - 55 min (15:26 to 16:21), peak 24.7 GB
     - converged in 17 passes (20,675, 6,908, 5,995, 878, 373, 320, 248, 190, 174, 116, 50, 8, 7, 1, 1, 1, 0);
       setup -52.79 ps at SS, TNS -0.454 ns, hold -24.42 ps at FF in the routed database
   * - leakage recovery and flavour-swap ECO
     - 16:21 to 16:33
     - 3,763 cells to RVT and 920 SLVT cells to LVT, leakage at SS 1.665 to 1.472 mW; four setup swaps;
       -52.89 ps at SS, TNS -0.382 ns, hold -22.48 ps at FF
   * - slew and hold ECO (the slew rounds of 1288091)
     - 29 min (16:27 to 16:56)
     - 38 pins over their slew limits before the stage; round 0 gave seven drivers one size more and two tile
       outputs a buffer, round 1 one more size, and no pin was left over, so no halfway repeater was needed;
       12 hold buffers, and 7 endpoints of ``u_output.port_data`` below the 3 ps margin left, because their setup
       slack at SS (40.1 to 54.3 ps) is under the stage's 60 ps; 21 cells changed and 57 nets routed again (596,
       64, 37, 5, 3, 3, 0 violations); setup -52.89 ps at SS, TNS -0.382 ns, hold -8.08 ps at FF
       (``scan_in[18]`` into ``u_merge.out_data[198]``'s scan input, -22.5 ps before its buffer) and -0.20 ps
       at ``u_output.port_data[14]``
   * - setup ECO
     - failed at 16:57
     - ``eco_setup.tcl`` stopped in its first round with ``invalid command name "NULL"``, before it printed a
       candidate; its cause was not traced in this session. The hold ECO's database was copied to the stage's
       output, as the stage writes when it gains nothing
   * - final report and GDS
     - 17:02 to 17:06, by the final rule's own target (``make build/top/results/asap7/rast_top/base/6_final.odb``
       with the full path)
     -

Where the 50 ps went
--------------------

The worst path after the ECOs, ``u_lane7/head_null[0]`` into ``u_lane0/head_pop[1]`` (-52.9 ps at SS), is the
merge loop between tiles. Its launching tile's clock arrives at 332.4 ps and the capturing tile's at 284.4 ps,
so 48 ps of the miss is the skew between the two tiles' clock pins, of which 12.3 ps is credited as common
path. On the data side ``place17931`` (BUFx6f) drives 47.4 fF and the OA33x2 behind that wire takes 152.2 ps.
The second group of misses is ``quad_valid[0..3]`` at -32.1 to -33.3 ps. Top-20 reached -19.98 ps at global
routing and -6.37 ps routed on the same floorplan and flow; top-21 left placement 41 ps worse and the tree's
repair 72 ps worse, on an RTL that differs in three registers of ``rast_ring``. Global placement's result moves
with the netlist, and the flow has no stage that holds the tiles' clock arrivals together (the tile trunk trial,
``runs/tile_trunk_trial.rst``, is not in the build).

Sign-off
========

``signoff run signoff/rast_top.toml -j 10 --out build/top_signoff --record``, from 17:08, at 3744417 with the
records of this session uncommitted and lane-15's views:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 96 s
           fail slew/func/SS: 10 pins over; worst _24265_/A2 0.3262 ns (at most 0.32), _24285_/B1 0.3262 ns (at most 0.32)
           fail slew/shift/SS: 10 pins over; worst _24265_/A2 0.3262 ns (at most 0.32), _24285_/B1 0.3262 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed, 96 s
           fail setup/func/SS: -0.052891 ns (at least 0), u_lane7/head_null[0] to u_lane0/head_pop[1]; 17 of 13422 endpoints miss, by 0.2453 ns in all
           fail output_setup/func/SS: -0.034234 ns (at least 0), u_core_reset.stage2$_DFF_P_/QN to quad_valid[3]; 4 of 324 endpoints miss, by 0.1349 ns in all
           fail hold/func/FF: -0.007747 ns (at least 0), scan_in[18] to u_merge.out_data[198]$_DFF_P_/SI; 1 of 13418 endpoints miss, by 0.007747 ns in all
           fail hold/shift/FF: -0.007747 ns (at least 0), scan_in[18] to u_merge.out_data[198]$_DFF_P_/SI; 1 of 13418 endpoints miss, by 0.007747 ns in all
   OPEN  clocks       14 of 16 items passed, 375 s
           fail port_skew/func/SS/clk: 0.05938 ns (at most 0.05), u_output.store_data[3][155]$_DFFE_PP_/CLK at 0.6498, mean 0.5904; 61 of 1831 port registers over
           fail port_skew/func/TT/clk: 0.050699 ns (at most 0.05), u_output.store_data[3][155]$_DFFE_PP_/CLK at 0.4977, mean 0.447; 27 of 1831 port registers over
   PASS  crossings    9 of 9 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  lvs          7 of 7 items passed, 493 s
   PASS  drc          3 of 3 items passed, 1461 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rast_lane: /var/cache/kilcullen/main/lane_signoff/report.json says PASS, but changed since: rtl/rast_ring.sv
   SIGNOFF FAIL rast_top (not signed off): 25 passed; failed: electrical, levels; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The run ended at 17:32. Static drop 1.14% on VDD and 1.46% on VSS, 1,074,530 um of wire, 222.5 mW on the
workload at TT; the run wrote top-21's figures to ``signoff.csv``. ``levels`` fails because the tile's sign-off
(lane-15's, at 10fe6b8) predates the change to ``rtl/rast_ring.sv``, a file of the design's list that the tile
does not use. The tile's sign-off was run again on lane-15 at 3744417 (``make signoff-lane SIGNOFF_JOBS=12``,
17:35 to 17:45): SIGNOFF PASS, 28 passed, so the next top sign-off reads a current tile report. ``crossings`` passes with both request synchronizers in one entry without a
reset. ``electrical`` was judged
before its pending row was written: the ten pins are the loads of ``net16515``, whose driver ``place16516`` the
slew ECO grew from BUFx4 to BUFx5 after reading 10.6 ps over on ``_24289_/A2``; the stage's own timing then
read no pin over, on its own extraction. The hold miss is the scan input that the hold ECO's buffer
``eco_hold_0`` took from -22.5 to -7.7 ps. Bench 16 of 16, coverage and mutants (28 of 30, 18 of 20) pass
inside the same run.

Project checks
==============

- Flat timing (``make check-flat-timing``): fails, setup -42.0 ps at SS on the merge loop (``u_lane7`` into
  ``u_lane0``), the top's own paths -34.2 ps setup at SS (``u_core_reset.stage2`` to ``quad_valid[3]``) and
  -7.7 ps hold at FF in both modes (``scan_in[18]``).
- Vt mix (``make check-vt-top``): 79.5% RVT, 3.4% SLVT in the final database (8.7% SLVT before recovery);
  leakage of the top's own cells at SS 635.0 uW routed, 441.9 uW after recovery, 442.6 uW final; fails on
  setup -52.9 ps at SS and hold -7.7 ps at FF only.
- Floorplan figures: 18 passed, 0 failed. Scan shift (``make check-scan-top``): 0 failed, every chain intact
  (17:20 to 17:50).
- Not run on top-21: the top's views and the hand-off folder.

The picture ``runs/top21_units.png`` is ``make picture-top`` on the final database.
