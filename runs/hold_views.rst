==========================================
Hold through the tile's fast view (top-11)
==========================================

On routed top-11, sign-off read hold at FF from ``u_lane2/head_data[126]`` to ``u_merge.out_data[190]`` at
-2.7 ps through the tile's fast timing view, and flat timing (``make check-flat-timing``) read the same path at
-17.7 ps through the tile's netlist and SPEF. Both analyses were repeated outside the flow with their own set-up
(1 thread each) and gave -2.72 and -17.70 ps. The capture side agrees to the hundredth of a picosecond, so the
difference lies in the launch.

Where the 15 ps arise
=====================

The view's single arc was split into stages by timing the tile alone at FF, set up as the view's session is.
With derates, view minus flat:

.. list-table::
   :header-rows: 1

   * - stage
     - view (ps)
     - flat (ps)
     - difference (ps)
   * - top's clock to its last buffer before the tile
     - 130.02
     - 128.21
     - +1.82
   * - clock wire into the tile
     - 8.89
     - 9.35
     - -0.46
   * - tile's clock tree to the launching register
     - 175.75
     - 170.42
     - +5.33
   * - clock to output of the register
     - 30.53
     - 29.45
     - +1.09
   * - register to the tile's output pin
     - 28.54
     - 20.31
     - +8.23
   * - top's data path to the D pin
     - 62.25
     - 63.28
     - -1.03
   * - slack
     - -2.72
     - -17.70
     - +14.98

By cause, the view launched late for two reasons:

- ``write_timing_model`` fills the clock-to-output arc from the latest arrival, which the top uses for hold as
  well (+8.7 ps here).
- The tile's own constraint ``set_load 5`` on its outputs stayed in every clock-to-output arc, on top of the
  load that the top adds through the table (+7.4 ps). Writing the view with that load left out lowered every
  rise value by 7.8 ps and every fall value by 7.4 ps before derate.

The rest (-1.1 ps) is the lumped clock pin, the slew at the tile's clock pin and the top's wire. A copy of the
view with this one arc at the earliest arrival and without the load read -18.8 ps, within 1.1 ps of flat.

Change
======

``flow/rast_lane/views.tcl`` (e9014a0) reads the tile's constraints with ``set_load`` ignored, as it already
ignored ``set_driving_cell``, and brings each clock-to-output table of the fast view down by the difference
between the latest and earliest arrival at that output, measured in the same session without derates (272
outputs, about 9 ps each). ``head_data[126]`` at 1.44 fF went from 248.4 to 231.5 ps. The slow and typical views
keep the latest arrival and lose the 5 fF only. The fast view's setup at FF now reads those paths early, where
top-11 had 120 ps of setup slack.

Run top-12 is the first build with these views. The earlier top-12 start, with the views of 7dcfd5b, was
stopped after placement repair for this change (placement WNS -38.7 ps with the calibrated wires, the worst
paths ``prim_ready`` and ``u_output.port_data``).
