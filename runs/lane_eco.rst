=========================================
Lane-8: hold, slew and port skew mended
=========================================

Run lane-8 is lane-7 with a new last repair stage (``make eco-lane``, ``flow/rast_lane/eco.tcl``) on the same
leakage-recovered database, then GDS and views. It was built in ``build/lane_eco`` on 4 threads and copied to
``build/lane``, and signed off there with ``signoff run signoff/rast_lane.toml --record``
(``build/lane_signoff``).

Cause
=====

Latency balancing put 14 LVT delay buffers (``delaybuf_1_clk`` to ``delaybuf_14_clk``) on the free-running branch
that clocks ``reset`` and ``lane_enable``, the only registers ahead of the clock gate. Both were clocked about
61 ps after the mean of the port registers at SS, and the late clock also left the scan input of
``lane_enable`` 1.6 ps short of hold at FF::

  fail port_skew/func/SS/clk: 0.060702 ns (at most 0.05), reset$_DFF_P_/CLK at 0.4224, mean 0.3617
  fail hold/func/FF: -0.001589 ns, quad_queue/head_data_inverted[64]$_DFF_P_/QN to lane_enable$_DFF_P_/SI

The twelve slew misses lay on one net of the ``scan_en`` tree, where ``place5158`` (BUFx6f, RVT) drives 65 loads
and 82 fF.

Fix
===

The stage follows the clock pins of the registers named in ``ECO_BRANCH_REGISTERS`` back to the clock port and
takes the first eight buffers of their shared branch to SLVT. It then walks the ``scan_en`` tree and gives LVT to
each RVT driver whose loads slew within 20 ps of the Liberty limit, which was ``place5158`` alone. No cell moves
and no wire changes, so routing, DRC and parasitics are those of lane-7::

  eco: clock buffer delaybuf_1_clk to BUFx8_ASAP7_75t_SL
  ...
  eco: place5158 to BUFx6f_ASAP7_75t_L (slew 324.1 ps, limit 320.0 ps)
  after the ECO (clock buffers to SLVT 8, scan_en drivers to LVT 1)
    slow     setup WNS     1.71 ps  TNS     0.000 ns  hold WNS    16.89 ps  leakage   0.2742 mW
    fast     setup WNS    58.54 ps  TNS     0.000 ns  hold WNS     3.79 ps  leakage   0.0191 mW

Results
=======

Sign-off figures, lane-7 from its run and lane-8 from the run named above.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-7
     - lane-8
   * - setup WNS at SS
     - +1.8 ps
     - +1.9 ps
   * - hold WNS at FF, both modes
     - -1.6 ps
     - +3.8 ps
   * - worst slew at SS
     - 324.1 ps, 12 pins over 320
     - 294.3 ps
   * - port skew at SS, TT, FF
     - 60.7, 51.9, 44.5 ps
     - 31.8, 35.7, 37.6 ps
   * - clock skew
     - 79.6 ps
     - 51.0 ps
   * - leakage at TT
     - 0.0343 mW
     - 0.0345 mW
   * - cells by Vt
     - 82.6% RVT, 14.8% LVT, 2.6% SLVT
     - unchanged (1,275 SLVT cells against 1,267)

The views changed only on ``rst_n``, ``cfg_lane_enable``, the clock pin's insertion delay and, at FF, ``scan_en``.
The largest change is the insertion delay at SS, 26.1 ps shorter on the rising edge, and the setup time of
``rst_n`` at SS, 25.6 ps longer. The LEF is unchanged. The top of run top-4 was placed, clock-tree built and
routed against the lane-7 views, and is signed off against these.

Open
====

- The ``rtl`` check still fails. Its cause is in the pending list and needs a new synthesis of the tile.
- The count of eight buffers was chosen on this database and needs checking again after a new tree.
