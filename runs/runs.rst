====
Runs
====

Every run that decided something, in order. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
derates and 30 ps setup uncertainty, with ideal clocks before the tree. Hold is at the same corner before the
tree and at the fast corner after it. Before routing, overflow is the global placer's routability estimate
(overflowed tiles); after it, the global router's overflow. Area is the synthesized cell area unless the row
says otherwise.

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
   * - lane-7
     - 1c56c9b (lane RTL of ed99876)
     - GDS, leakage recovery, last repair, views
     - +1.8 (extracted, SS)
     - 0
     - -1.6 (extracted, FF)
     - none at global route
     - 0 router markers after 5 passes
     - 6,106 (synthesis), 6,407 at global route
     - ``lane_full.rst``
   * - lane-8
     - a174f80 for the top's bench; tile RTL as lane-7
     - lane-7 with a new last repair, GDS, views, sign-off
     - +1.9 (sign-off, SS)
     - 0
     - +3.8 (sign-off, FF)
     - as lane-7
     - 0 (sign-off drc and routing pass)
     - 6,362 (final cell area)
     - ``lane_eco.rst``
   * - lane-9
     - e835ae0 (packed ``s2_edge_sum``)
     - GDS, views, sign-off
     - +5.3 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 0 (global route)
     - 0 (sign-off drc and routing pass); SIGNOFF PASS
     - 5,802 (synthesized)
     - ``lane9.rst``
   * - lane-10
     - 75c96ce (tile as lane-9)
     - GDS, views, sign-off (8 threads)
     - +5.3 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 0 (global route)
     - 0 after pass 8 (64.5 min); SIGNOFF PASS
     - 5,802 (synthesized)
     - ``lane10.rst``
   * - top-2
     - 1c56c9b; tile views of a lane placement and tree of the same RTL
     - global route (detailed route stopped at 30% of its first pass)
     - -19.2 (tree); -99.6 (global route, unrepaired)
     - -0.33; -16.4
     - +33.1 (tree); -50.4 (global route)
     - 0 (117,072 with stock router settings)
     - not run
     - 4,702 (standard cells at global route)
     - ``top_route.rst``
   * - top-4
     - a174f80; routed lane-7 tile views
     - detailed routing, stopped in its third pass
     - -0.38 (placement), -0.4 (placement, flat); -15.0 (global route)
     - -0.00038; -0.028
     - +14.9 (tree); -15.1 (global route, a scan path)
     - 0 at global route
     - 26,617 markers after the first pass, 15,050 after the second
     - 95,534 with macros (global route)
     - ``top_final.rst``
   * - top-4 routed
     - a174f80 top; lane-7 views to global route, lane-9 views from recovery on
     - detailed routing bounded at three passes, recovery, ECO, GDS, sign-off (SIGNOFF FAIL, 21 passed)
     - -60.0 (routed), -59.8 (after recovery and ECO)
     - -3.62; -3.59
     - -12.7 (routed), -12.6 (after ECO)
     - 0 at global route
     - 15,179 routing markers; 1,761 at sign-off drc
     - 1,005,212 um of wire
     - ``top_final.rst``
   * - top-5
     - a174f80 top, lane-8 views; spine rows in the centre fence, density 0.45
     - global route; its incremental route stopped (GRT-0183)
     - -133.0 (placement), -145.5 (tree), -110.9 (global route)
     - -0.25; -1.30; -1.82
     - +14.7 (tree); +15.0 (global route, 4,706 hold buffers)
     - 0 after 25 extra passes
     - not run
     - not read
     - ``top_final.rst``
   * - top-6
     - as top-5, with the west port registers fenced west (not kept)
     - clock tree
     - -2.4 (placement), +5.1 (tree)
     - -0.0024; 0
     - -295.7 (tree, SRAM write data)
     - not read
     - not run
     - not read
     - ``top_final.rst``
   * - top-7
     - a174f80 top with port reset copies (withdrawn), lane-9 views; crossing blocked, ring and counters in the
       west channel, density 0.45
     - placement repair; detailed placement stopped (DPL-0033)
     - -83.6 (placement), +0.3 (after its repair)
     - -2.0; 0
     - not read
     - not read
     - not run
     - not read
     - ``top7.rst``
   * - top-8
     - e15e16f (a174f80 top), lane-9 views; no rows in the crossing, ring and counters in the west channel,
       density 0.45
     - detailed routing, three passes of an unbounded run read (12 threads)
     - -256.8 (placement), +0.2 (its repair); +7.7 (tree); -92.8 to +6.5 (global route)
     - -165.1 (placement); -0.0 (global route)
     - +14.7 (tree, 3,835 hold buffers); +2.7 (global route)
     - 0 after 11 extra passes
     - 27,242 after pass 0, 14,112 after pass 1, 9,319 after pass 2
     - 56,216 with macros (synthesis)
     - ``top8.rst``
   * - top-9
     - f98fba2 (a174f80 top), lane-9 views; as top-8 with the crossing's rows under a partial blockage of 30%
     - detailed routing, converged (12 threads); database lost with the machine before recovery
     - -260.6 (placement), -3.4 (its repair); +7.5 (tree); -87.5 to +9.8 (global route)
     - -158.3 (placement); -36.2 (global route, before its repair)
     - +14.4 (tree, 2,961 hold buffers); +9.9 (global route, 79 more)
     - 0 after 4 extra passes
     - 15,346 after pass 0, 3,640 after pass 1, 0 after pass 6 (1 h 36 min)
     - 56,216 with macros (synthesis)
     - ``top9.rst``
   * - clock trial
     - ccbeb70 with the balancing step; placed top against tile views of lane-10's placement and tree
     - clock tree and its repair, with and without the balancing (4 threads each)
     - +10.0 (without), +4.9 (with), after repair
     - 0
     - +14.6 (without, 8,715 hold buffers), +11.5 (with, 5,100)
     - not read
     - not run
     - not read
     - ``clock_trial.rst``
   * - top-10
     - 8586ea3 (a174f80 top), lane-10 views; balanced tree, slew margin 20%
     - GDS (final report stopped on the SRAM grid, GDS streamed by hand), sign-off (12 threads)
     - -3.4 (placement); +5.9 (tree); +6.6 (global route); -72.9 (routed); -46.2 (ECO, sign-off)
     - -16.2 (routed); -0.43 (sign-off)
     - +12.7 (tree, 5,246 hold buffers); -7.1 (routed, FF); -5.6 (sign-off, FF)
     - 0 after 5 extra passes
     - 14,821 after pass 0, 3,261 after pass 1, 0 after pass 6 (1 h 28 min)
     - 56,216 with macros (synthesis)
     - ``top10.rst``
   * - tile pins
     - 8586ea3 to 3c1acfe; routed top-10 and its global placement, lane-10 views with and without a pin slew limit
     - slew at the tiles' pins; placement repair with the limit (2 or 3 threads)
     - not read
     - -
     - not read
     - -
     - not run
     - 35,943 to 36,929 instances in placement repair (top-10's own: 36,106)
     - ``tile_pins.rst``
   * - top-11
     - fe84fb2 (a174f80 top), lane-10 database with views that carry a pin slew limit; repeatered tree, whole SRAM grid
     - GDS, sign-off (12 threads; sign-off 10)
     - +1.3 (placement); +7.8 (tree); +6.2 (global route); -71.7 (routed); -15.4 (ECO, sign-off)
     - -7.48 (routed); -0.06 (sign-off)
     - -3.0 (tree, 5,090 hold buffers); -4.7 (routed, FF); -2.7 (sign-off, FF)
     - 0
     - 16,132 after pass 0, 4,017 after pass 1, 0 after pass 7 (1 h 45 min)
     - 56,216 with macros (synthesis)
     - ``top11.rst``
   * - hold ECO trial
     - f369fe2 script on top-10's ECO database
     - stopped in detailed routing's first pass (3 threads)
     - -
     - -
     - -7.0 before; after not read
     - -
     - 16 markers at 50% of pass 0
     - 8 delay buffers
     - ``eco_hold_trial.rst``
   * - wire calibration
     - 077f71a; routed top-11's extraction against its global-route estimate, 4,377 nets over 20 fF
     - global route again on ``5_1_grt.odb`` (4 threads)
     - -
     - -
     - -
     - -
     - -
     - extracted C 1.11 to 1.29 times the estimate, R of M5 to M7 1.07 to 1.15 times
     - ``wire_calibration.rst``
   * - grid trial
     - 077f71a and 76d59ed grids on top-11's floorplan, tiles and SRAMs at sign-off's power
     - static drop on ``VDD`` (2 threads each)
     - -
     - -
     - -
     - -
     - -
     - 2.33% (top-11 grid), 1.07% (a second M6 pair over the tiles)
     - ``grid_trial.rst``
   * - port trial
     - c92f28c hook (two rounds) on top-11's placement and lane-10's views
     - clock tree and balancing, no repair (4 threads)
     - -
     - -
     - -
     - -
     - -
     - port registers -40.1/+28.4 to -36.7/+25.2 ps about their mean
     - ``port_trial.rst``
   * - views at 100 ps
     - 7dcfd5b views from lane-10's database
     - slow, fast and typical views (2 threads)
     - -
     - -
     - -
     - -
     - -
     - data inputs' setup constraints 29.0 ps longer at SS
     - ``tile_pins.rst``
   * - hold through views
     - 077f71a; routed top-11, one hold path in the view-based and flat forms
     - timing of one path, tile alone at FF (1 thread)
     - -
     - -
     - -2.72 (view), -17.70 (flat), -18.8 (corrected arc)
     - -
     - -
     - -
     - ``hold_views.rst``
   * - top-12 first start
     - 5311cab, stopped for the views of e9014a0
     - placement repair (12 threads)
     - -38.7 (placement, ideal clocks)
     - -11.60
     - not read
     - not read
     - -
     - -
     - ``hold_views.rst``
   * - top-12
     - e9014a0 (a174f80 top), lane-10 database with views at 100 ps of input slew; calibrated wires, port balancing, tile straps
     - GDS, sign-off (12 threads; sign-off groups 10, whole run 12)
     - -77.0 (placement); -28.8 (tree); -54.2 (global route); -7.0 (routed); -7.4 (ECO, sign-off)
     - -0.72 (global route); -0.019 (routed); -0.020 (sign-off)
     - +20.0 (tree, 5,858 hold buffers); -0.9 (routed, FF); -0.35 (sign-off, FF)
     - 0
     - 19,157 after pass 0, 5,442 after pass 1, 0 after pass 9 (1 h 24 min)
     - 56,216 with macros (synthesis)
     - ``top12.rst``
   * - lane-11
     - c615d90, rebuilt from an empty build folder
     - GDS, views, sign-off (8 threads; sign-off 6)
     - +5.3 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` pass)
     - as lane-10
     - ``lane11.rst``
   * - top-13
     - bc195c3 (port reset copies), lane-11 views
     - global route, stopped in its repair (12 threads)
     - +10.1 (tree); -12.2 (global route repair)
     - not read
     - +20.0 (tree, 2,961 hold buffers)
     - not read
     - -
     - -
     - ``lane11.rst``
   * - lane-12
     - 5e11c06, rebuilt from an empty build folder on another machine
     - GDS, views, sign-off (8 threads, 1 h 0 min; sign-off 3 threads at db5c571)
     - +5.3 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` pass)
     - as lane-10
     - ``lane12.rst``
   * - top-14
     - db5c571 (port reset copies, slew hook after global routing, hold ECO stage), lane-12 views
     - GDS, whole sign-off (12 threads, 2 h 32 min; sign-off 12 threads, 25 min)
     - -88.6 (global route); -72.6 (routed); -45.5 (sign-off, merge loop)
     - -0.074 (sign-off)
     - +20.0 (tree, 2,961 hold buffers); -8.6 (routed, FF); +3.9 (sign-off, FF, after 4 ECO buffers)
     - 0
     - 14,508 after pass 0, 0 after pass 14 (48 min); sign-off ``drc`` pass
     - 5,398.2 top cells (sign-off)
     - ``top14.rst``
   * - top-14 hook trial
     - top-14's tree database, setup repair after the slew hook
     - global route (3 threads)
     - -28.6 (global route)
     - not read
     - -9.4 (global route, FF)
     - 0
     - -
     - -
     - ``top14.rst``
   * - top-15
     - 3c104e0 (hook with setup and hold repair after the slew repair) on top-14's tree database (RTL of bc195c3)
     - GDS, sign-off in part (12 threads, 2 h 14 min from global routing)
     - -42.8 (global route); -14.2 (routed); +0.2 (sign-off)
     - 0 (sign-off)
     - +6.2 (global route); -6.0 (routed, FF); +3.2 (sign-off, FF, after 5 ECO buffers)
     - 0
     - 14,758 after pass 0, 0 after pass 8 (43 min)
     - -
     - ``top15.rst``
   * - top-17
     - 7c980c6 (tile views with their derates, local clock chain for the core reset synchronizer, slew ECO;
       RTL of 6af5539), lane-12's tile
     - GDS, whole sign-off (12 threads, 3 h 23 min from an empty top folder with the two restarts in its
       record; final report at 8 threads)
     - -68.1 (global route); -27.3 (routed); -17.5 (after the ECOs, sign-off)
     - -0.033 (after the ECOs)
     - +20.0 (global route); -8.2 (routed, FF); +4.8 (sign-off, FF, after 11 ECO buffers)
     - 0
     - 18,923 after pass 0, 0 after pass 9 (46 min)
     - -
     - ``top17.rst``
   * - top-18a
     - df150f2 (repeater moves in the global-route hook, kept where the worst path gains) on top-17's tree
       database
     - global routing, stopped at the end of the hook (12 threads, 43 min)
     - -68.05 (global route; the moves undone)
     - -0.433 (global route)
     - not read
     - 0
     - -
     - -
     - ``top18.rst``
   * - top-18
     - 5135dc4 and 7d70855 (repeater moves kept where the total gains and the worst does not lose; setup ECO
       that gives its input where its routed result is worse) on top-17's tree database
     - GDS (12 threads, 2 h 20 min from the tree database); sign-off lost with the machine
     - -63.83 (global route); -20.46 (routed); -2.33 (after the ECOs, flow's report)
     - -0.002 (after the ECOs)
     - -7.87 (routed, FF); +3.57 (after 9 ECO buffers, FF)
     - 0
     - 18,829 after pass 0, 0 after pass 8 (37 min)
     - -
     - ``top18.rst``
   * - lane-13
     - a765b65, build-1: ``make signoff`` on a clean clone, on a machine with 2.0 GHz cores
     - GDS, views, sign-off and release sign-off (8 threads, 2 h 26 min to the views; sign-off 3 threads)
     - +5.3 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` pass)
     - as lane-10
     - ``build1.rst``
   * - top-19
     - a765b65, build-1, on lane-13's views
     - detailed routing, stopped in its first pass (12 threads; 1 h 11 min from an empty folder to the tree,
       1 h 15 min of global routing)
     - +1.10 (after the tree, as top-17); -63.83 (global route, as top-18)
     - -
     - -18.33 (after the tree, as top-17); +20.00 (global route, FF)
     - 0
     - -
     - -
     - ``build1.rst``
   * - lane-14
     - 390e365 (tile RTL unchanged since a765b65), on a machine with AMD EPYC cores
     - GDS, views, sign-off (8 threads, 1 h 24 min to the views with other work beside it; sign-off 3 threads)
     - +5.0 (sign-off)
     - 0
     - -0.2 (sign-off, FF, ``lane_enable`` scan input)
     - 0
     - 0 (sign-off ``drc`` pass)
     - as lane-10
     - ``top20.rst``
   * - lane-15
     - lane-14's recovered database through the ECO of 10fe6b8
     - GDS, views, sign-off (SIGNOFF PASS)
     - +5.0 (sign-off)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` pass)
     - as lane-10
     - ``top20.rst``
   * - top-20
     - fa21d36 (``rast_ring`` handshake change), lane-14's views to global routing, lane-15's after
     - GDS, sign-off (setup ECO stopped; 12 threads)
     - -15.81 (after the tree); -19.98 (global route); -6.37 (routed); -31.4 (sign-off)
     - -0.671 (global route); -0.080 (sign-off)
     - -19.69 (after the tree); +19.81 (global route, FF); +3.3 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` pass)
     - -
     - ``top20.rst``
   * - top-21
     - 8677c09 (second ``rast_ring`` change), lane-15's views; slew rounds of 1288091
     - GDS, sign-off (setup ECO failed; 12 threads)
     - -90.69 (after the tree); -56.73 (global route); -52.79 (routed); -52.89 (after the ECOs); -52.9 (sign-off)
     - -9.26 (global route); -0.454 (routed); -0.382 (after the ECOs)
     - -20.52 (after the tree); +20.00 (global route, FF); -24.42 (routed, FF); -8.08 (after the hold ECO, FF)
     - 0
     - 0 (sign-off ``drc`` pass)
     - -
     - ``top21.rst``
   * - top-21 ECO
     - top-21's flavour-swap database through the hold ECO of 9600e90 and the setup ECO of 4c18b79
     - GDS, sign-off (setup ECO's routed result worse, not kept; 12 threads)
     - -52.89 (after the hold ECO); -9.19 (setup ECO, estimate), -60.24 (setup ECO, routed); -52.9 (sign-off)
     - -0.251 (after the hold ECO)
     - +3.23 (after the hold ECO, FF); +3.2 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` pass)
     - -
     - ``top21_eco.rst``
   * - lane-16
     - 41943c9 (tile RTL unchanged since a765b65), from an empty build folder, on a machine with AMD EPYC cores
     - GDS, views, sign-off (SIGNOFF PASS; 8 threads, 1 h 17 min to the views)
     - +5.28 (the ECO's report); +5.3 (sign-off)
     - 0
     - +3.68 (the ECO's report, FF); +3.7 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` pass)
     - as lane-10
     - ``top22.rst``
   * - top-22
     - 8677c09's RTL with the flow of 48a0ce7 (hold ECO's second form, no setup ECO), lane-16's views
     - GDS, sign-off (12 threads, 3 h 13 min to GDS)
     - -106.18 (after the tree); -52.10 (global route); -11.82 (routed); -11.83 (after the swaps); -36.72 (after
       the hold ECO); -36.7 (sign-off)
     - -0.093 (routed); -0.051 (after the swaps); -0.059 (after the hold ECO)
     - -19.85 (after the tree); +17.60 (global route, FF); -8.04 (routed, FF); +3.07 (after the hold ECO, FF);
       +2.7 (sign-off, FF)
     - 0
     - see ``top22.rst``
     - -
     - ``top22.rst``

The bench and mutant runs are recorded in ``bench_mutants.rst``.

``signoff.csv`` holds the figures of the last recorded sign-off run of each level. It is written by
``signoff run --record`` and is not edited by hand.
