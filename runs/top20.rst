======
top-20
======

The top built again after a change to ``rast_ring`` (fa21d36), on lane-15, the tile built from the same
checkout on this session's machine (15 cores, AMD EPYC, 47 GiB, started with an empty ``build/``). The tile's
RTL is unchanged.

Commit handshake after a core reset
===================================

A core reset that asserts just after the ring side's acknowledge synchronizer has sampled the commit
acknowledge clears the acknowledge and restarts the core's request synchronizer. The request is still high, so
the core loads the shadows again and raises a second acknowledge. The ring side has meanwhile ended its
handshake on the first acknowledge. Its pending state was the request or the synchronized acknowledge, so the
second acknowledge made a commit pending with no request behind it: register 3 bit 0 read 1 again, a write of 1
started nothing and shadow writes were refused, and the next commit never loaded.

The change gives each ring-side handshake (commit and snapshot) an ending phase, set when the request drops on
the acknowledge and cleared when the synchronized acknowledge reads low. Pending is the request, or the ending
phase while the acknowledge is high, and the request drops only on an acknowledge seen while it is high. An
acknowledge outside the two phases counts for nothing. A normal handshake keeps its timing to the edge, and
the core side is unchanged, so a commit pending at a core reset is still repeated.

The snapshot core side cannot acknowledge one request twice, because its acknowledge and its request
synchronizer are left out of the core reset; the ending phase guards its ring side in the same way. A ring
reset clears both ending phases, so an acknowledge that the ring side sees after its reset counts for nothing.
Both points were checked by reading the RTL; neither has a sweep of its own in the bench.

The bench run ``core_reset`` now ends with a sweep of a core reset over a commit: ``rst_n`` falls every clock
from 4 to 22 clocks after the commit's ring edge and stays low 1 to 14 clocks (266 points). Register 3 is read
at every ring edge, a shadow write of the other scissor and a commit follow on two consecutive ring edges
(edges 4 and 5 for even lengths, as soon as bit 0 has read 0 for odd ones), and two one-pixel primitives, one
inside each scissor, check which scissor is active. Verilator, with the sign-off's flags, one run each:

.. list-table::
   :header-rows: 1

   * - RTL
     - points failing
     - first lines
   * - d4e7b14 (before the change)
     - 97 of 266, ``rst_n`` falling 8 to 17 clocks after the commit edge
     - ``bit 0 reads 1 again at edge 5 with no write of 1 since it read 0``;
       ``prim_ready stayed high after the commit write at edge 5``
   * - fa21d36
     - 0 of 266 (``core_reset`` 6.2 s)
     - ``commit sweep: 266 points passed``
   * - fa21d36 with ``commit_ending`` stuck at 0
     - 266 of 266
     - ``commit pending for only 4 edges``

The last row is the sign-off's one surviving mutant in the first run on the changed RTL (``rtl/rast_ring.sv``:
``u_ring.commit_ending stuck at 0``). The sweep then gained a check that the commit after the reset stays
pending for at least five ring edges, and catches it.

``signoff run signoff/rast_top.toml --only lock,design,bench,coverage,mutants -j 4`` on fa21d36 with the bench of
390e365: bench 16 of 16, coverage 100% of 968 lines and 278 branches, mutants 28 of 30 and 18 of 20 in control
(survivors: ``u_lane2.lane_enable`` stuck at 1, one SRAM read-data bit stuck at 1, ``!last`` stuck at 1 in
``u_lane3``'s depth walk, ``u_lane4.block_test.pass`` stuck at 0, all four from earlier draws). The ring chain
bench and the four-state check pass on fa21d36.

The sweep's limits: ``clk`` and ``ring_clk`` keep one phase (the ring period is exactly ten clocks), so the
reset moves in whole clocks; in the order that waits for bit 0 to read 0, the bench's ring queue puts the write
two edges after that read, not one; the scissor is checked on x only, with lane 2 alone enabled.

Lane-14 and lane-15
===================

Lane-14 is ``make final-lane`` and ``make views-lane`` (8 threads) at 390e365, from 03:10 to 04:34 with other
work beside it. It does not repeat lane-13 (built on a 2.0 GHz Xeon) to the digit: its final report reads setup
+5.04 ps against +5.28, and detailed routing took 15,147, 2,023, 1,452, 70, 6, 4, 1, 1 and 0 violations in its
nine passes against lane-13's 14,576, 2,016, 1,373, 80, 18, 13, 5, 5 and 0. After leakage recovery hold at FF
read -7.42 ps at ``lane_enable``'s scan input, and the ECO's eight SLVT swaps on the free-running branch left
-0.20 ps. The tile's sign-off (``make signoff-lane``, 3 jobs, 04:35 to 05:07) read:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 611 s
           fail hold/func/FF: -0.000204 ns (at least 0), quad_queue/head_data_inverted[0]$_DFF_P_/QN to lane_enable$_DFF_P_/SI; 1 of 8763 endpoints miss, by 0.000204 ns in all
           fail hold/shift/FF: -0.000204 ns (at least 0), quad_queue/head_data_inverted[0]$_DFF_P_/QN to lane_enable$_DFF_P_/SI; 1 of 8763 endpoints miss, by 0.000204 ns in all
   SIGNOFF FAIL rast_lane (not signed off): 27 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The ECO (10fe6b8) now takes the next branch buffers to SLVT one at a time while hold at the branch registers is
within its margin of 3 ps, and puts a swap back if their setup would fall below 5 ps. Lane-15 is lane-14's
recovered database through that ECO, the final stage and the views (8 threads, 05:13 to 05:24):

.. code-block:: text

   eco: clock buffer delaybuf_8_clk to BUFx8_ASAP7_75t_SL (branch hold -0.20 ps before)
   eco: clock buffer delaybuf_9_clk to BUFx8_ASAP7_75t_SL (branch hold 0.58 ps before)
   eco: clock buffer delaybuf_10_clk to BUFx8_ASAP7_75t_SL (branch hold 1.36 ps before)
   eco: clock buffer delaybuf_11_clk to BUFx8_ASAP7_75t_SL (branch hold 2.13 ps before)
   eco: clock buffer delaybuf_12_clk to BUFx8_ASAP7_75t_SL (branch hold 2.91 ps before)
   after the ECO (clock buffers to SLVT 13, scan_en drivers to LVT 0)
     slow     setup WNS     5.04 ps  TNS     0.000 ns  hold WNS    20.96 ps  leakage   0.2568 mW
     fast     setup WNS    60.06 ps  TNS     0.000 ns  hold WNS     3.32 ps  leakage   0.0170 mW

On lane-12's machine the eight swaps left +3.68 ps, so the loop takes nothing there.

The tile's sign-off on lane-15 (``make signoff-lane``, 3 jobs, 05:24 to 05:54) reads SIGNOFF PASS, 28 passed:
setup +5.0 ps at SS, hold +3.2 ps at FF, static drop 0.43%, 49,213 placed cells. Its scan shift
(``make check-scan-lane``: both chains, 2,188 and 2,187 flops, intact) and Vt check (``make check-vt-lane``: 0
failed, 82.9% RVT and 1.8% SLVT in the final database, leakage at SS 745.7 uW routed, 255.7 uW after recovery)
pass. The table is in *Kilcullen-RAST threshold-voltage mix and leakage*.

The top read lane-14's views through placement, the tree and global routing, and lane-15's from detailed
routing on, including its sign-off. The two differ only in the clocking of the tile's two branch registers.

Top-20
======

``make final-top`` (12 threads) at 390e365 with fa21d36's RTL, started at 04:35 from an empty top folder, with
lane-14's views.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, scan replacement, floorplan (04:35:06 to 04:39:32)
     - 4 min 26 s
     -
   * - placement
     - 22 min 35 s
     -
   * - clock tree and its hook
     - 14 min 53 s
     - 6,740 hold buffers; setup -15.81 ps at SS, hold -19.69 ps (top-17 and top-19: 4,305, +1.10 ps,
       -18.33 ps)
   * - global routing and its hook
     - 55 min 26 s
     - no overflow; the hook's repair left -19.17 ps; no repeater to move, and six halfway repeaters taken
       out again (-21.39 against -19.98 ps); -19.98 ps at SS, TNS -0.671 ns, hold +19.81 ps at FF at the
       stage's end (top-18: -63.83 ps)
   * - detailed routing
     - 58 min 44 s (06:12 to 07:11), peak 24.4 GB
     - converged in 14 passes (19,083, 6,175, 5,566, 655, 190, 136, 98, 42, 38, 38, 3, 2, 2, 0); setup -6.37 ps
       at SS, TNS -0.009 ns, hold +3.32 ps at FF in the routed database (top-18: -20.46 ps)
   * - leakage recovery and flavour-swap ECO
     - 6 min 10 s
     - 3,682 cells to RVT and 1,515 SLVT cells to LVT, leakage at SS 1.667 to 1.424 mW; -5.95 ps, TNS -0.006
       ns, hold +3.32 ps after three setup swaps
   * - slew and hold ECO
     - 27 min (07:18 to 07:46)
     - no hold buffer; five pins over their slew limits took four halfway repeaters (``eco_slew_4`` to
       ``eco_slew_7``, on ``u_lane6/head_pop[0]``, ``u_lane7/head_pop[3]`` and two pins behind ``place16672``),
       21 cells changed and 54 nets routed again (502 violations in the first pass, 0 in the last); setup
       -31.40 ps at SS into ``u_lane1/head_pop[1]`` and ``[3]``, TNS -0.080 ns, hold +3.32 ps at FF
   * - setup ECO
     - stopped at 07:53
     - two rounds moved three repeaters off the worst path (``place19530``, ``place11857``, ``place19538``:
       -31.40 to -31.40 ps, TNS -0.0802 to -0.0764 ns at its estimate); it was stopped in its detailed routing
       to leave the session time for the sign-off, and its output is the hold ECO's database, as the stage writes
       when it gives its input
   * - final report and GDS
     - by ``make`` on that database's final rule (``make build/top/results/asap7/rast_top/base/6_final.odb``)
     -

``make final-top`` itself would now build the top again from synthesis, because lane-15's views are newer than
top-20's synthesis; the final rule was therefore run by its own target.

Sign-off
========

``signoff run signoff/rast_top.toml -j 12 --out build/top_signoff --record``, 07:58 to 08:18, with lane-15's views:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 307 s
           fail port_skew/func/SS/clk: 0.057129 ns (at most 0.05), u_output.store_data[3][105]$_DFFE_PP_/CLK at 0.6589, mean 0.6017; 77 of 1831 port registers over
   OPEN  slack        35 of 36 items passed, 93 s
           fail setup/func/SS: -0.031398 ns (at least 0), u_lane6/head_null[0] to u_lane1/head_pop[1]; 5 of 13422 endpoints miss, by 0.08016 ns in all
   PASS  crossings    10 of 10 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 93 s
   PASS  drc          3 of 3 items passed, 1197 s
   PASS  lvs          7 of 7 items passed, 464 s
   SIGNOFF FAIL rast_top (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Hold +3.3 ps at FF, static drop 1.46%, 1,052,171 um of wire, 43,053 placed cells. The run wrote top-20's
figures to ``signoff.csv``. ``crossings`` passes with the request crossing split into commit and snapshot
entries. ``clocks`` is a new miss: top-17 passed it, and no stage of top-20 balanced the output FIFO's leaves
against the port registers' mean after the 6,740 hold buffers of the tree's hook.

The worst path leaves ``u_lane6/head_null[0]`` on a BUFx6f driving 38.2 fF (71.9 ps of slew), whose INVx1 load
then takes 95.9 ps, and reaches ``u_lane1/head_pop[1]`` through ``place11838`` (BUFx12) and the slew ECO's
``eco_slew_3`` (52.7 ps). Before that ECO the same endpoint stood within the -5.95 ps of the routed database.

Project checks
==============

- Flat timing (``make check-flat-timing``): fails, setup -25.7 ps at SS on the merge loop; the top's own paths
  +3.7 ps setup at SS, hold +24.4 ps at SS.
- Vt mix (``make check-vt-top``): 79.6% RVT, 2.4% SLVT in the final database, hold +3.3 ps at FF; fails on setup
  -31.4 ps at SS only.
- Floorplan figures: 18 passed, 0 failed. Scan shift (``make check-scan-top``): 0 failed, every chain intact.
- Not run on top-20: the top's views and the hand-off folder.

The picture ``runs/top20_units.png`` is ``make picture-top`` on the final database.
