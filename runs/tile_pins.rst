=======================================
Slew at the tiles' pins (top-10 trials)
=======================================

Why the tiles' timing views now carry a slew limit, with the figures that decided it. Every figure below is at
SS and comes from a trial script run through the flow's ``make run`` on top-10's databases with lane-10's views
(2 or 3 threads); the scripts are trials, not part of the flow.

What the routed top-10 showed
=============================

Flat timing of top-10 (``make check-flat-timing``) read its worst setup path through the merge loop into
``u_lane0`` with 118.7 ps in the tile's first cell, ``u_lane0/input652`` (a BUFx3), the slowest stage of the
path. Its input came straight from a top wire. Sign-off of the same database reads the tile
through its timing view and did not list any tile pin in its slew report, because the view, as
``write_timing_model`` writes it, has no slew limit on its pins.

Slew at the 4,664 data input pins of the eight tiles on routed top-10 (SPEF of the flow's final stage):

.. list-table::
   :header-rows: 1

   * - median
     - 90th percentile
     - 95th percentile
     - 99th percentile
     - worst
     - pins over 100 ps
   * - 227.8 ps
     - 446.4 ps
     - 506.8 ps
     - 638.5 ps
     - 908.9 ps (``u_lane6/bus_data[249]``)
     - 3,977

The cells behind those pins have a limit of 320 ps, so the routed top broke the tile's electrical rules where
neither sign-off looks: the tile's own sign-off drives its inputs from a BUFx4 over 5 fF, and the top's sees no
limit on the view.

What the view's timing misses
=============================

The view is written with its inputs undriven (``flow/rast_lane/views.tcl``), so its setup and hold constraints
on inputs are single values at zero input slew. A slow-corner view written with a 60 ps input transition on
every data input moved the setup constraint of ``head_pop[1]`` from -126.2 to -117.0 ps, 9 ps tighter. Flat
timing, which reads the real slews through the tiles' own cells, is the check that sees this; sign-off through
the view does not.

The change and its trial
========================

The views now take the standard cells' ``default_max_transition`` (320 ps, read from the kit's buffer library)
as the limit of every tile pin. Placement repair of top-10's global placement with views so changed:

.. list-table::
   :header-rows: 1

   * - tile data input pins
     - median
     - 95th percentile
     - worst
     - over 256 ps (the flow's target with a slew margin of 20%)
     - over 320 ps
   * - before repair
     - 158.4 ps
     - 468.8 ps
     - 891.7 ps
     - 1,687
     - 1,375
   * - after repair
     - 95.4 ps
     - 211.4 ps
     - 316.5 ps
     - 23
     - 0

The repair added 986 instances (35,943 to 36,929), against 163 in top-10's own placement repair: about 820
buffers for the tiles' nets. Run top-11 is the first build with these views.

The slew budget
===============

Flat timing of routed top-11 read -65.3 ps into ``u_lane6`` on a bus input that saw up to 320 ps, where sign-off
through the view read no worse than -15.4 ps. The slow and typical views are now written with 100 ps of input
transition on every data input, and carry 100 ps as their pin limit, so that the top is timed at no less slew
than it delivers. The fast view keeps zero slew, because a slower input lengthens the tile's internal hold
paths and so shortens its hold constraints. Setup constraints of lane-10's slow view, by input transition
(written from the same database, 2 threads):

.. list-table::
   :header-rows: 1

   * - input transition
     - ``bus_data[118]`` setup (ps)
     - ``head_pop[1]`` setup (ps)
     - every data input, change from zero (median)
   * - 0 ps (top-11)
     - -123.5
     - -126.2
     - -
   * - 100 ps (now)
     - -94.4
     - -114.2
     - +29.0 ps
   * - 150 ps
     - -84.9
     - -111.7
     - +38.6 ps

Every input gains almost the same amount (29.0 to 29.2 ps at 100 ps), since each enters the tile through a
port buffer (``inputN``). The top must meet the longer constraints, and its repair must hold the nets into
the tiles to 80 ps (100 ps less the slew margin of 20%). Run top-12 is the first build with these views.
