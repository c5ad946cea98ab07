=====================================================
Top-10: one build with the tile, and a balanced tree
=====================================================

Run top-10 built ``rast_top`` from a worktree of commit 8586ea3 with ``make final-top`` (12 threads,
``build/top``) against the views of run lane-10 (``LANE_DIR=build/lane``), which the same checkout builds, so
that placement, routing and sign-off read one tile. It differs from top-9 in two points of the flow:

- the post-tree hook balances the clock tree before repair (``flow/rast_top/clock_balance.tcl``; the trial is
  recorded in ``clock_trial.rst``);
- placement and global-route repair keep slew 20% under the library's limit (``SLEW_MARGIN = 20``).

Placement
=========

Synthesis gave the same netlist as top-9 (56,215.6 um² with macros). The global placer again raised the east
fence's target (GPL-0302). Placement repair took setup from 864 violating endpoints to -3.4 ps, with three
endpoints left on ``quad_valid[3]``, as in top-9. Stage times: global placement 14 min, repair 9.5 min,
detailed placement 6.5 min.

Clock tree
==========

The hook's report, at SS with placement parasitics, over the 3,878 registers of ``clk`` outside the tiles:

.. list-table::
   :header-rows: 1

   * - step
     - arrival range (ps)
     - mean (ps)
     - about the mean (ps)
   * - after the tree
     - 561.8 to 703.6
     - 614.0
     - -52.2 / +89.6
   * - after the leaves (644 leaf stages)
     - 609.6 to 703.6
     - 650.7
     - -41.1 / +52.9
   * - after the tiles and SRAMs
     - 609.6 to 703.6
     - 652.0
     - -42.4 / +51.6

The tiles' clock pins came to 275.2 to 293.6 ps against a target of 287.5 ps (the lane-10 view's insertion of
363.2 ps), with two or three BUFx8 stages each and 25.8 ps of slew. The SRAMs came to within 4 to 30 ps of their
targets. The latest registers hang on twelve leaves (``clknet_leaf_396`` to ``407``) whose own stage takes 56
to 60 ps against about 30 elsewhere: their parent net is slow, which the hook does not yet treat.

The port registers, measured on ``4_1_cts.odb`` after repair by a trial script that takes the registers in the
fanout of each data input and the fanin of each data output (1,829 registers; sign-off counted 1,833 on top-4),
lie at 624.9 to 702.1 ps about a mean of 658.6 ps: -33.7 / +43.5 ps, none over 50. The latest is
``u_core_reset.stretch``.

Repair after the tree found 1,896 setup endpoints (-96.8 ps) and 2,760 hold endpoints (-110.2 ps, at the scan
input of ``u_core_reset.stage1``), and ended at +5.9 ps setup and +12.7 ps hold. The repair reported 1,932 hold
buffer insertions; the database holds 5,246 instances named ``hold*``. Counted at the pin where each chain ends:
2,369 chains on scan inputs, 495 on ``u_input.west_data``, 172 on ``u_merge.out_data``, 65 on input buffers and
26 on ``u_dispatch.bus_data``; none on an SRAM pin. The stage took 10 min 20 s.

Global routing
==============

No overflow after 5 extra passes, with 1,096,371 um of wire (top-9: 4 passes, 1,104,854 um). Repair with
global-route parasitics fixed 127 slew violations (35 buffers, 44 resized), then took setup from -97.7 ps
(``u_input.register_data[478]``, 956 endpoints) to +8.1 ps with one endpoint short of the 10 ps margin
(``u_lane0/head_pop[0]``), and hold from 198 endpoints to +15.0 ps with 307 hold buffer insertions. The stage's
report reads setup +6.58 ps, no TNS, and took 25 min (top-9: 40 min).

Detailed routing
================

Detailed routing converged in seven passes, in 1 h 28 min on 12 threads at a peak of 23.9 GB:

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
   * - top-10
     - 14,821
     - 3,261
     - 2,833
     - 89
     - 8
     - 8
     - 0
   * - top-9
     - 15,346
     - 3,640
     - 3,414
     - 170
     - 16
     - 6
     - 0

The global-route usage of the crossing's window is in ``runs/top10_crossing.png`` (``make picture-congestion``,
no marker left), and the routed top with each unit's cells in a colour of its own in ``runs/top10_units.png``
(``make picture-top``).

Recovery and the last repair
============================

From the stages' own reports (extracted parasitics, SS and FF):

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS, SS
     - setup TNS, SS
     - hold WNS, FF
     - leakage, SS
     - RVT / LVT / SLVT
   * - routed (5_route)
     - -72.89 ps
     - -16.17 ns
     - -7.10 ps
     - 1.3064 mW
     - 75.9% / 21.2% / 2.9%
   * - after recovery (1,798 cells to RVT, 86 SLVT to LVT)
     - -72.91 ps
     - -16.26 ns
     - -7.35 ps
     - 1.2593 mW
     - 81.2% / 17.2% / 1.6%
   * - after the ECO (208 setup-path cells one flavour faster)
     - -46.18 ps
     - -0.43 ns
     - -7.05 ps
     - 1.2668 mW
     - not read

Setup lost about 80 ps between global routing (+6.6 ps) and extraction. The worst routed paths
(``5_route.odb`` with its SPEF, 3,000 paths read by a script outside the flow) run from
``u_dispatch.credit_count`` and ``credit_arrival`` into ``u_input.register_data`` (431 endpoints) and from
``u_merge.out_valid`` into the output FIFO (192). Their launch registers hang on leaves of the slow parent nets
named above: on ``clkbuf_leaf_419``, the stage from the parent's buffer ``wire19635`` to the registers took
125.4 ps routed against 84.0 ps estimated, and the register's clock came 69 ps later than the balancing had
measured. The clock wires of the tree's fifth level, 100 to 260 um long with up to 16 loads and 80 to 255 ps of
slew at their loads, are the cause, and the next run has to give them repeaters before the balancing.

Final stage
===========

The flow's final report stopped on its power grid analysis (PSM-0069): the M6 straps of the SRAM grid over
bank 1 (x 37.8 to 45.5 um) meet no M7 strap, because the core's M7 straps stand 10.8 um apart, so the four SRAMs
of bank 1 have no supply connection. The GDS was then streamed by hand from ``6_final.odb`` with the flow's
``do-gds`` step (35 s). ``flow/rast_top/pdn.tcl`` now gives the SRAM grid M7 straps of its own at 2.7 um, joined
to the M8 straps; rebuilt on top-10's tap-cell database, it draws three M7 straps of each rail over every SRAM
(none over bank 1 before). Its connectivity is judged only by the next run's final report.

Sign-off
========

``signoff run signoff/rast_top.toml -j 10 --out build/top_signoff`` on top-10 with lane-10's views took 70 minutes
(16:00 to 17:10, drc 4,180 s of it)::

  SIGNOFF FAIL rast_top (not signed off): 19 passed; failed: grid, routing, drc, clocks, exceptions, record;
  open: macros, ir, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

  FAIL  clocks       fail pending/*: nothing fails under the pending row rast_top:clocks: remove the row
  FAIL  routing      fail pending/*: nothing fails under the pending row rast_top:routing: remove the row
  FAIL  drc          fail pending/*: nothing fails under the pending row rast_top:drc: remove the row
  FAIL  grid         fail connected/VDD: 260 pins and shapes are cut off: u_input.gen_bank[1].gen_word[3].u_sram.u_macro/VDD, ...
  OPEN  slack        fail setup/func/SS: -0.046176 ns, u_merge.visit[1][5]$_SDFF_PN0_/QN to u_lane6/head_pop[1]; 20 of 13418 endpoints miss
                     fail hold/func/FF: -0.005554 ns, prim_data[292] to u_input.west_data[292]$_DFF_P_/D; 4 of 13415 endpoints miss
                     fail hold/shift/FF: -0.033204 ns, rst_n to u_merge.in_flight[6]$_SDFF_PN0_/D; 9 of 13415 endpoints miss
  OPEN  electrical   fail slew/func/SS: 51 pins over; worst _25506_/A 0.5677 ns (at most 0.32)
  OPEN  lvs          fail opens: 2 of 37203 nets open: VDD (u_input.gen_bank[1].gen_word[0].u_sram.u_macro/VDD ...), VSS (...)
  OPEN  ir           error drop/VDD: VDD is not in one piece; see the check grid
  FAIL  exceptions   fail reasons: 1 of 26 exceptions have no reason ... rast_top.shift.sdc:57
  FAIL  record       fail cell_area_um2: 4444.7, recorded as 4772.7 (within 95.5)

So clock skew and slew, routing, DRC (on 249 of 1,242 windows, as the deck runs at a top) and LVS shorts pass
on the top for the first time; the rows of top-4 for them were removed. What fails has three causes: the SRAM
grid over bank 1 (grid, macros, lvs opens, ir), the slow tree wires (setup), and the unbuffered ``test_mode``
net (electrical). The ``exceptions`` failure is the run's own: the shift constraints were edited while the run
read them; a run of ``slack``, ``exceptions`` and ``constrained`` alone follows. ``record`` compares with top-4's
recorded figures, since this run was not recorded.

The hold miss in shift is a path that the scan enable deselects: with ``test_mode`` high, ``rst_n`` reaches the
registers' D inputs through their reset logic. Its hold arcs from ``rst_n`` to D are now waived in
``constraints/rast_top.shift.sdc`` with that reason (commit e773ca3). A first form that waived ``ring_rst_n``
too left that port without any hold check, which the early sign-off run of CI refused (``port_hold``).

``signoff run signoff/rast_top.toml --only slack,exceptions,constrained --out build/top_signoff_shift`` on the
same databases with the constraints of e773ca3 read setup -46.2 ps and hold -5.6 ps at FF in both modes, the same
four ``west_data`` inputs; the shift miss from ``rst_n`` is gone.

Project checks
==============

``make -k checks`` on lane-10's and top-10's final databases (16:00 onwards, beside the sign-off run):

- Scan shift: both tile chains and all 21 top chains (39,129 flops) shift a pattern intact (icarus).
- Flat timing (both netlists with their own SPEF, every driver annotated): setup -101.4 ps at SS, of which the
  merge loop into ``u_lane0`` reads -80.2 ps (from ``u_lane1``'s ``head_end``) and the top's own paths -22.0 ps
  (``u_dispatch.credit_count`` to an SRAM read enable); hold -15.4 ps at FF, the top's own -5.6 ps as in
  sign-off. Sign-off's report lists only five paths a group, so whether it reads the credit_count path at the
  same slack was not read. The check fails, as it must on these figures.
- Vt mix and leakage (``make check-vt-top``): after recovery 80.0% RVT, 18.4% LVT, 1.6% SLVT; final 79.6% RVT and
  1.8% SLVT, within the mix targets; leakage at SS 275.6 uW before recovery, 228.4 uW after, 236.0 uW final (the
  top's own cells). The check fails on timing of the final database: setup -46.2 ps at SS and hold -5.6 ps at FF.
  The tile's check (``make check-vt-lane``) passes.
- Floorplan figures: the tile's utilization, outline and pins, and the top's outline ratio (2.4000) and channels
  (9.960 to 9.978 um) pass.

The ``exceptions`` and ``constrained`` checks of the slack-only sign-off run above pass (3 of 3 and 19 of 19) with
the constraints of e773ca3, so the failure of the full run came from the edit during it.
