======
top-18
======

Top-17's miss, setup -17.5 ps at SS on four merge-loop inputs of ``u_lane7`` from ``u_lane1/head_end[1]``
(``runs/top17.rst``), spent its time on wire, not on logic. Top-18 is top-17's tree database routed again with
repeater moves in the global-route hook. Before it, the same moves were tried as a setup ECO on top-17's
routed database.

The paths
=========

Read on top-17's hold ECO database at SS from its own extraction (``-17.51`` ps), the worst path spends 236 ps
of its 582 ps between the tiles on wire and repeaters:

.. list-table::
   :header-rows: 1

   * - net
     - driver, load
     - wire delay
     - cause
   * - ``net30856``
     - ``place30857`` (BUFx8) at 196 um to seven merge inputs at 276 um
     - 50.5 ps, 156 ps of slew at the OR4x1
     - routed 168 um for a half-perimeter of 91 um, down to y = 73 um over ``u_lane3`` on M6 and back
   * - ``net22454``
     - ``place22455`` (BUFx12) at (296, 110) to ``wire43077``
     - 46.4 ps
     - ``wire43077`` stood at (408, 65), 38.8 um down the channel beside ``u_lane7`` and off the line to the
       tile's pin at (417, 104), with 38 um of M3 from it to the pin
   * - ``head_pop[37]``
     - ``_26108_`` (OAI21x1) to ``place22453`` (BUFx10) 42 um away
     - 81.3 ps in the gate at 204 ps of slew
     - the repeater stood 42 um from the weak gate that drives it (``head_pop[2]``, -8.5 ps)
   * - ``net22450``
     - ``place22451`` (BUFx12) to ``wire43089`` 83 um away
     - 62.4 ps, 189 ps of slew
     - routed 195 um for 86 um (``head_pop[3]``, -5.7 ps)

The launching tile's clock pin arrives 29.5 ps after the capturing one, of which 12.9 ps is credited back as
common path: both tiles are clocked from the root's first buffer through 170 to 185 ps of branch, and the
remaining 16.6 ps is the 5% derate on those branches, which are equal within 1 ps without it. Splitting the
path's OR4x1 into two NOR2 and a NAND2 gained 2.7 ps at the estimate, because its input slew comes from the
wire before it.

The setup ECO on top-17
=======================

``flow/rast_top/eco_setup.tcl`` at commit 2e7274c moved seven repeaters onto the lines from their drivers to
their loads or beside their weaker drivers, and put one repeater halfway along ``net22450``. It times each
round with the changed nets estimated from placement and every other net from the routed extraction:

.. code-block:: text

   eco setup: round 0: 7 moves, setup -17.51 to -5.69 ps, TNS -0.0331 to -0.0057 ns, hold at FF 4.01 to 4.01 ps
   eco setup: 1 repeaters, setup -5.69 to 5.01 ps, TNS -0.0057 to 0.0000 ns, hold at FF 4.01 to 4.01 ps

Routed (12 threads, detailed routing in four passes, 295, 12, 7, 0 violations), the result read:

.. code-block:: text

   after the setup ECO (7 repeaters moved, 1 added)
     slow     setup WNS   -30.90 ps  TNS    -0.059 ns  hold WNS    17.51 ps
     fast     setup WNS   164.71 ps  TNS     0.000 ns  hold WNS     4.26 ps

``place22455`` now drove 28.7 fF to the moved ``wire43077`` with 113.6 ps to its output (89.3 ps before, at
34.2 fF), so the new route ran on more resistive wire, and ``u_lane6/head_pop[4]`` missed by -28.3 ps. The
moved cells' long nets were routed again among the finished wires of the spine, where M6 and M7 are full. The
stage gave its input, as it is written to do, and it stays outside ``make final-top`` (commit df150f2). The
refactored hold ECO, which now shares its procedures with the setup ECO (``eco_common.tcl``), rebuilt top-17's
hold database to the same SPEF and log.

A first start of the hook
=========================

Run top-18a started from top-17's tree database at df150f2 (12 threads) and was stopped 43 min in, at the end
of the global-route hook. The worst path at global route was the bus into ``u_lane6`` and ``u_lane7``
(-68.05 ps, as in top-17), so eight moves on the merge loop, which took the total from -0.433 to -0.406 ns,
did not gain on the worst path and were undone by the test of that commit. The 33 halfway repeaters took the
worst to -76.71 ps and were undone. The test now keeps a round where the total gains and the worst does not
lose (commit 5135dc4).

Top-18
======

Built with ``make final-top`` at 12 threads from top-17's tree database (``4_cts``, flow of 7c980c6), the
global-route hook at 5135dc4 and the setup ECO at 7d70855, 09:28 to 11:48 (2 h 20 min):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - note
   * - global routing with the hook
     - 43 min 34 s
     - no overflow; eight repeater moves kept (TNS -0.433 to -0.406 ns), 34 halfway repeaters undone
       (-68.05 to -123.65 ps); the hook ended at -63.83 ps, every path in its top twenty on the bus into
       ``u_lane6`` and ``u_lane7``
   * - detailed routing
     - 36 min 35 s
     - converged in 9 passes (18,829, 5,376, 4,196, 324, 48, 10, 8, 8, 0)
   * - leakage recovery, flavour-swap ECO
     - 6 min
     -
   * - slew and hold ECO
     - 25 min
     - 9 hold buffers; the slew repair took ``place22453`` to BUFx12 and put a repeater halfway behind it,
       because the hook's move had left ``u_lane7/head_pop[2]`` at 155 ps of slew against 100
   * - setup ECO
     - 24 min
     - three repeaters moved, -2.33 to -0.53 ps at its estimate, -6.87 ps routed; the stage gave its input
   * - final report and GDS
     - 4 min
     -

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS (ps)
     - TNS (ns)
     - hold at FF (ps)
     - top-17 setup at SS (ps)
   * - routed (``5_route``)
     - -20.46
     - -0.044
     - -7.87
     - -27.30
   * - after leakage recovery
     - -20.19
     - -0.045
     - -7.73
     - -27.09
   * - after the flavour-swap ECO
     - -1.48
     - -0.001
     - -7.73
     - -17.50
   * - after the slew and hold ECO (``6_final``)
     - -2.33
     - -0.002
     - +3.57
     - -17.51

The merge loop into ``u_lane7`` now meets setup (``head_pop[2]`` +1.38 ps). The one miss left is its mirror,
``u_lane6/head_valid[0]`` into ``u_lane1/head_pop[3]``: the tile output's repeater ``wire42234`` stands 15.4 um
off the line to its load, ``place29661`` (BUFx12f) drives 28.5 fF to an AO33x2 with 102 ps to its output, and
``u_lane6``'s clock pin arrives 40.2 ps after ``u_lane1``'s, 12.8 ps of it credited as common path. The slew
repair of the last ECO cost 0.85 ps on it, through the move that put ``place22453`` 123 um from its load: the
hook's test weighs slack only, and its moves added one slew miss (2 to 3 pins).

Sign-off
========

The whole sign-off of top-18 (``signoff run signoff/rast_top.toml -j 8 --record``, at 7d70855) and the
project's checks on its databases were started at 11:51 on 2026-12-23, and the machine was shut down before
the sign-off run ended: top-18 has no sign-off verdict, and ``signoff.csv`` keeps top-17's figures. Of the
checks, the Vt check had failed on the setup miss (its only failure) and the floorplan figures had passed when
the machine stopped; the flat timing and scan results were not read. The databases were lost with the machine,
so the top is built again from the checkout (``runs/release.rst``).
