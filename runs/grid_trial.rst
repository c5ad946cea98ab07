=======================================
Static drop at the tiles (top-11 trials)
=======================================

Sign-off of top-11 read 2.33% of static drop on ``VDD`` and 2.37% on ``VSS``, against 2%, with the worst
point at the middle of each tile of the south row (``u_lane1`` at 98.1, 53.7 um). The tile alone, fed at its
own M5 pins, reads 0.35%. This record finds where the rest arises and judges a change of the top's grid
before a full run.

Where the drop arises
=====================

The grid analysis of sign-off's ``ir`` step was repeated outside the command on the same routed database, with
the same per-instance power, resistances and feed points (2 threads), and its network written out with
``write_pg_spice``. The node voltages were rebuilt from that network and sign-off's own current per resistor
(``VDD.current.csv``); the worst node came out at 16.34 mV, as sign-off reports. Along the path of least drop
from the bumps to the worst tile pin:

.. list-table::
   :header-rows: 1

   * - part of the path
     - drop (mV)
   * - M5 (the tile's supply pins)
     - 11.18
   * - M6 straps
     - 2.37
   * - M7 straps
     - 0.69
   * - M8 straps
     - 0.68
   * - M9 straps
     - 0.59
   * - vias M5 to M9
     - 0.82
   * - total
     - 16.34

A tile draws about 22 mA (15.5 mW). The analysis takes a hardened block's current at its supply pins, and
each tile pin is an M5 strap 0.12 um wide running the height of the tile, joined to the top only where one of
the core's M6 pairs crosses it, every 10.8 um. Most of the drop is therefore on the last few microns of M5
between a crossing and the point where the current is drawn.

Change and trial
================

The tiles' macro grid in ``flow/rast_top/pdn.tcl`` adds an M6 pair of its own between the core's pairs (pitch
10.8 um, offset 8.7 um from the tile's edge), joined to the core's M7 straps, so that each tile pin meets M6
twice as often, 3.4 to 7.4 um apart. Trial: the grid built on top-11's floorplan (``2_3_floorplan_tapcell.odb``) with and without
the change, standard cells and rails left out, each tile and SRAM drawing its power from sign-off's top-11 run,
sign-off's feed points and resistances (2 threads each).

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop on ``VDD``
     - worst point
   * - top-11
     - 2.33%
     - ``u_lane1``
   * - with the tiles' second M6 pair
     - 1.07%
     - ``u_lane7``

Without the standard cells the trial reproduces top-11's worst figure to the hundredth, since the tiles draw
most of the current near their worst point. ``VSS`` was not run in the trial; its straps are the mirror of
``VDD``'s. The extra pairs take about 7% of the M6 tracks over the tiles, where global routing of top-11 used
22% of M6. Run top-12 is the first full run with the change.
