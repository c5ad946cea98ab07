==========================================
Port registers balanced on their own (trial)
==========================================

Sign-off of top-11 failed ``clocks`` on port skew: 7 of 1,830 port registers lay more than 50 ps from the port
registers' mean at SS, the latest ``u_output.store_data[3][239]`` at +53.5 ps. The post-tree hook balanced every
register of ``clk`` against the mean of all 3,878 and did not look at the port registers alone. Read on top-11's
own ``4_cts.odb`` with placement parasitics (the wire values of f3cd037, 2 threads), the port registers lay
-52.9/+33.2 ps about their mean, the earliest in the west input register (``u_input.west_data``) and the latest
in the east output register (``u_output``): routing moved the east side about 20 ps later against the rest.

The hook now ends with ``cb_balance_ports`` (``flow/rast_top/clock_balance.tcl``). It takes the registers that
start or end a path at ``prim_*``, ``quad_*`` and the ready ports, and in each round lifts a leaf whose port
registers lie more than 25 ps after their mean one level up the tree, or gives a leaf whose port registers lie
more than 25 ps before it one more stage, and undoes any change that leaves the leaf further from the mean.

Trial
=====

The flow's tree stage up to the end of the balancing (no repair), on top-11's ``3_place.odb`` with lane-10's
views, 4 threads, in ``build/top_t12``. Arrivals at SS with placement parasitics, from the hook's report:

.. list-table::
   :header-rows: 1

   * - step
     - port registers
     - arrival (ps)
     - about the mean (ps)
   * - after the SRAMs (the top-11 hook)
     - 1,829
     - 577.5 to 646.0
     - -40.1 / +28.4
   * - after round 0 (14 leaves changed)
     - 1,829
     - 582.7 to 646.0
     - -36.3 / +27.0
   * - after round 1 (15 leaves changed)
     - 1,829
     - 584.0 to 646.0
     - -36.7 / +25.2

The trial ran two rounds with a margin of 35 ps; the committed hook runs three with 25 ps, to leave room for
the 20 ps that routing added on the east side in top-11. The trial's selection finds 1,829 port registers where
sign-off counted 1,830; the one missing was not identified. Run top-12 is the first full run with the step.
