======
top-15
======

A run to judge the changed global-routing hook through routing: the stages from global routing on, from a
copy of top-14's tree database (so the RTL is that of bc195c3, with the port reset copies that commit 6af5539
took out), at commit 3c104e0 (``make final-top`` with its own work folder and lane-12's views, 12 threads,
22:31 to 00:45, 2 h 14 min). The hook (``flow/rast_top/post_global_route.tcl``) repairs slew at a 10% margin
after the stage's own repair, then setup with every buffer kept and hold.

Global routing
==============

The stage's own repair repeats top-14's (-36.9 ps, 422 pins over a slew limit). In the hook, the slew repair
put 299 buffers in 235 nets and left 7 pins over (-90.2 ps, hold -9.4 ps); the setup repair after it then
reached -14.7 ps at its own estimate (270 endpoints), and the hold repair inserted 192 hold buffers (68
endpoints, to +20.0 ps). After legalization and the incremental route the hook read setup -42.8 ps, hold
+6.2 ps and 5 pins over a slew limit. The stage took 55 min 7 s (top-14: 41 min 32 s).

Detailed routing converged in nine passes (14,758, 5,291, 4,623, 410, 89, 43, 42, 42, 0 violations) in
42 min 59 s, at a peak of 25.3 GB; 1,076,087 um of wire.

Routed timing, recovery and the ECOs
====================================

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS (ps)
     - TNS (ns)
     - hold at FF (ps)
     - leakage at SS (mW)
   * - routed (``5_route``)
     - -14.21
     - -0.027
     - -6.02
     - 1.567
   * - after leakage recovery
     - -13.91
     - -0.026
     - -6.02
     - 1.363
   * - after the flavour-swap ECO (8 cells one flavour faster)
     - +0.17
     - 0
     - -6.02
     - 1.363
   * - after the hold ECO (5 buffers, ``6_final``)
     - +0.17
     - 0
     - +3.82
     - 1.363

Against top-14 (-72.6 ps routed, -45.5 ps after the ECO), the setup repair after the slew repair gives back
58 ps at the routed database, and the flavour swaps close the rest. The worst endpoints after the ECO are the
merge loop's ``u_lane1/head_pop[3]`` (+0.2 ps) and ``u_lane6/head_pop[1]`` (+1.1 ps).

The hold ECO put one buffer at each of four west input register pins and one at a scan enable pin of the
merge's output register, and its routing converged in two passes.

Sign-off, in part
=================

``signoff run signoff/rast_top.toml --only slack,clocks,electrical,crossings,parasitics,corners -j 12`` from
commit 3c104e0 with this run's databases (5 min 15 s):

.. code-block:: text

   PASS  slack        setup_slack_ns=0.000171 hold_slack_ns=0.003209 (fails only on the pending row of
                      top-14's miss, which this run does not have)
   PASS  clocks       16 of 16
   PASS  parasitics, corners
   OPEN  electrical   8 pins over at SS, worst wire42199/A 357.8 ps (320), u_lane7/bus_data[342] 111.7 ps (100);
                      1 pin at TT and FF
   OPEN  crossings    the port reset copies, as in top-14

So the changed hook closes setup through routing on this RTL: +0.2 ps at SS and +3.2 ps of hold at FF in
sign-off. The slew misses stay (8 pins at SS, one of them a tile bus input over the view's 100 ps). The other
checks were not run on this database, and the run's RTL is not the current one: the next top run, from the RTL
of 6af5539, must show the same with the gates back on the held reset.
