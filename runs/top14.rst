======
top-14
======

The top built from an empty build folder at commit db5c571 against lane-12's views (``make final-top``, 12
threads, 19:29 to 22:02 on 2026-12-22, 2 h 32 min), and its whole sign-off at commit 7eb883b, whose changes
lie outside the flow (``signoff run signoff/rast_top.toml -j 12 --record``, 22:02 to 22:27,
``build/top_signoff``). New in the flow since top-12: the port reset copies of bc195c3, slew repair after
global routing's timing repair (``flow/rast_top/post_global_route.tcl`` at db5c571), and the hold ECO as the
stage ``hold-top``. Lane-12's views are the first that a routed top has used with the 100 ps transition limit
on every tile input.

.. code-block:: text

   SIGNOFF FAIL rast_top (not signed off): 25 passed; failed: crossings, clocks; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=-0.045471 hold_slack_ns=0.003903 timed_endpoints=27504 wire_length_um=1.07672e+06

Stage times
===========

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 55 s
   * - floorplan, grid and bumps
     - 1 min 2 s
   * - global placement, repair, detailed placement
     - 11 min 15 s
   * - clock tree with port balancing and repair
     - 5 min 58 s
   * - global routing with repair and the slew hook
     - 41 min 32 s
   * - detailed routing (fifteen passes: 14,508, 5,091, 4,452, 508 ... 3, 0 violations)
     - 48 min 44 s
   * - leakage recovery, flavour-swap ECO
     - 5 min 47 s
   * - hold ECO (4 buffers, detailed routing in two passes)
     - 27 min 2 s
   * - final report, GDS
     - 4 min 30 s

The machine of this session ran the flow about twice as fast as the one of top-12 (4 h 18 min).

Through the tree and global routing
===================================

The tree and its port balancing repeat top-13 to the picosecond (1,832 port registers at 631.8 to 680.1 ps,
-24.2/+24.0 ps; repair after the tree +10.1 ps of setup, 2,961 hold buffers). Global routing without overflow,
1,164,802 um. The stage's own repair reached -12.2 ps of setup (347 endpoints) and then put 347 hold buffers in,
after which the report read -36.9 ps. The slew hook found 422 pins over their limits at that point, most of
them tile inputs of the bus and the merge loop, which the views now limit to 100 ps. Its repair at the flow's
20% margin inserted 336 buffers in 295 nets and left 5 pins over, and setup fell to -88.6 ps at the global
routes' estimate, on ``u_dispatch.bus_data[276]`` into ``u_lane7`` through two new buffers after five
RVT repeaters. Nothing repaired setup after the hook.

Routed timing, recovery and the ECOs
====================================

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS (ps)
     - TNS (ns)
     - hold at FF (ps)
     - leakage at SS (mW)
     - RVT / LVT / SLVT
   * - routed (``5_route``)
     - -72.59
     - -0.605
     - -8.60
     - 1.520
     - 76.2% / 17.0% / 6.8%
   * - after leakage recovery
     - -72.41
     - -0.597
     - -8.67
     - 1.365
     - 82.7% / 15.0% / 2.3%
   * - after the flavour-swap ECO
     - -45.47
     - -0.074
     - -8.67
     - 1.368
     - 82.6% / 15.1% / 2.3%
   * - after the hold ECO (``6_final``)
     - -45.47
     - -0.074
     - +3.00
     - 1.368
     - 82.6% / 15.1% / 2.3%

The flavour swaps (54 cells one flavour faster) met setup on the bus (``u_lane6/bus_data[336]`` had read
-39.5 ps). The six misses left are the merge loop's ``head_pop`` inputs: ``u_lane6/head_pop[1]`` -45.5 ps,
``u_lane7/head_pop[1]`` -11.7, ``u_lane0/head_pop[1]`` -10.1, ``u_lane1/head_pop[3]`` -3.8,
``u_lane1/head_pop[2]`` -2.5 and ``u_lane0/head_pop[2]`` -0.8 ps. Every cell on the worst path is SLVT already.
Its largest stage is ``_26343_`` (OAI21x1) driving 21.4 fF of wire to a repeater, 229 ps of slew and 115 ps
with the wire; two of the path's buffers are the slew hook's (``wire42541``, ``wire44358``).

The hold ECO, a stage of the flow for the first time, put one RVT BUFx2 at each of four west input register
pins (``u_input.west_data[307]``, ``[461]``, ``[303]``, ``[487]``, -8.7 to -3.2 ps, each with about 300 ps of
setup), moved them 0.7 um at most, and its detailed routing converged in two passes (14 markers, then 0), 22
minutes of its 27. Hold at FF reads +3.0 ps in the flow and +3.9 ps in sign-off.

Sign-off
========

Passed: ``lock``, ``placement``, ``size``, ``design``, ``structure``, ``grid``, ``equiv``, ``parasitics``,
``corners``, ``macros``, ``bench`` (16 of 16), ``rtl``, ``gatesim``, ``power``, ``coverage``, ``constrained``,
``exceptions``, ``sdc``, ``routing``, ``ir``, ``mutants``, ``lvs``, ``drc`` (1,444 s), ``levels`` and
``goals``.

- ``slack`` (open): setup -45.5 ps at SS from ``u_lane7/head_valid[1]`` to ``u_lane6/head_pop[1]``, 6 of
  13,428 endpoints, TNS -0.074 ns. Hold passes in both modes. Top-12's -7.4 ps on the reset-gated
  ``quad_valid`` outputs is gone.
- ``clocks`` (fail): every check of the group passes, port skew included, so the pending row that carried
  top-12's 72.3 ps must go; the row is removed.
- ``electrical`` (open): 7 pins over the 320 ps slew limit at SS, 1 at TT and FF, worst ``place27407/A``
  364.5 ps.
- ``crossings`` (fail): ``u_core_reset.stage1`` feeds ``g_east_reset[0]`` to ``[3]`` and ``u_west_reset``
  besides ``stage2``. The port reset copies of bc195c3 load the synchronizer's next held value, which reads the
  first stage, so that stage, which may be metastable, fans out into five more flops. This is a defect of that
  RTL change, not of the layout, and the top-13 record did not see it because only the bench, coverage and
  mutant checks were run on that commit. A register equal to the held reset in every clock must load from the
  first stage, so the copies cannot stay as they are: either the gates go back to the held reset (top-12's
  arrangement, whose setup and skew misses came from the synchronizer's late leaf clock), or each port copy
  becomes a reset register one clock behind, which changes the reset's cycle counts that the interface fixes.

After top-14: the copies taken out
==================================

The review had already refused this form for the port gates (DR-27 in the design review): a register that
equals the held reset in every clock must load from the first stage. The other form, a second synchronizer at
each port, can assert a clock after the core's when ``rst_n`` falls close to an edge, and that port then
accepts a beat while the logic behind it is in reset. A third stage shared by the core and the copies would
keep the first stage to one load, but it moves the reset's assertion and release a clock later than the
interface specifies. The commit after top-14 therefore reverts the RTL of bc195c3: both gates read the held
reset again, as in top-12, whose sign-off passed ``crossings``. The bench's ``test_mode`` run stays. The bench
passes 16 of 16 on it; its mutant run is in ``bench_mutants.rst``. Top-12's two misses at these gates, setup
-7.4 ps on ``quad_valid`` and port skew 72.3 ps, came from ``u_core_reset.stage2``'s clock leaf, which routing
left 72 ps after the port registers' mean; they are expected back until the tree holds that leaf with the port
registers.

The project's checks
====================

- Flat timing (``make check-flat-timing``, ``build/checks/flat-timing``): fails, setup -67.1 ps at SS on the
  merge loop from ``u_lane7/quad_queue/head_valid_inverted[1]`` into ``u_lane6/quad_queue/write_select[8]``
  (sign-off through the views: -45.5 ps); the loop into the other tiles reads -3.9 to -31.1 ps. The bus into
  the far tiles no longer fails there (top-12: -46.8 ps). Hold +3.9 ps at FF, the sign-off figure. The top's own
  paths: setup +826.9 ps from ``rst_n`` to ``quad_valid[1]``, hold +18.7 ps at SS.
- Vt mix and leakage (``make check-vt-top``, ``build/checks/vt-top``): the mix passes (final 81.6% RVT, 2.3%
  SLVT; leakage at SS 489.5 uW before recovery, 334.3 after, 337.5 final); the check fails on the final
  database's setup (-45.5 ps at SS).
- Scan shift (``make check-scan-top``, ``build/checks/scan-top``, 22:29 to 23:02): passes, every one of the
  21 chains shifts its pattern intact from ``scan_in`` to ``scan_out``.
- Floorplan figures (``make check-floorplan-figures``): pass (outline 2.4000, channels 9.978 um, spine
  9.960 um).
- Tile: scan shift through both chains and the Vt check pass on lane-12 (``build/checks/scan-lane``,
  ``build/checks/vt-lane``).

Trial: setup repair after the slew hook
=======================================

From a copy of top-14's tree database (``/var/cache`` copy of ``build/top`` through ``4_cts``, 3 threads,
``make do-5_1_grt``, 20:52 to 21:57), the stage ran with a hook that repairs slew at a 10% margin and then
setup again with every buffer kept (``-skip_buffer_removal``). Figures at the global routes' estimate:

.. list-table::
   :header-rows: 1

   * - point in the stage
     - pins over a slew limit
     - setup at SS (ps)
     - hold at FF (ps)
   * - after the stage's own repair (as top-14)
     - 422
     - -36.9
     - +1.6
   * - after slew repair at a 10% margin (299 buffers in 235 nets)
     - 7
     - -90.2
     - -9.4
   * - after the second setup repair
     - 7
     - -28.6
     - -9.4

So the slew repair's cost on setup is the same at 10% as at 20%, and a setup repair after it takes back
62 ps. The trial was not routed. The committed hook now does that setup repair and a hold repair after it; the
hold repair has not been run.

.. image:: top14_units.png

The routed top-14 with routing hidden and each unit's cells in a colour of their own (``make picture-top``).
