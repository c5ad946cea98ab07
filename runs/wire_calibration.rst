=========================================
Wire estimates against extraction (top-11)
=========================================

Routed top-11 lost 78 ps of setup between global route (+6.2 ps) and the extracted database (-71.7 ps), on the
bus from ``u_dispatch`` to ``u_lane5`` along the spine, and four pins broke the 320 ps slew limit at sign-off
where repair after global routing had held them to 256 ps. This record measures how far the flow's wire
estimate lies from the extraction on the top's long nets, which decided the layer values in
``flow/rast_top/wire_rc.tcl``.

Method
======

The 4,377 nets of routed top-11 with more than 20 fF of extracted capacitance (``5_route.spef``) were compared
three ways. Both scripts are trials run outside the flow (4 threads for the estimate), not project files.

- Extraction: total capacitance and the sum of the resistors of each net, from ``6_final.spef`` (the flow's
  OpenRCX run with the kit's rules, the same rules and file size as sign-off's ``SS.spef``).
- Routed length on each layer, from the wires of ``6_final.def``, times the platform's per-micron values
  (``setRC.tcl``).
- The flow's own estimate: global routing run again on ``5_1_grt.odb`` with the stage's layer settings, then
  ``estimate_parasitics -global_routing`` and the wire capacitance of each net from ``report_net``.

Each net is counted under the layer that carries most of its length (3,065 nets on M6, 487 on M7).

Results
=======

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - extracted C / estimate
     - extracted R / routed length x platform R
   * - M2
     - 234
     - 1.11
     - 0.79
   * - M3
     - 164
     - 1.25
     - 0.89
   * - M4
     - 303
     - 1.14
     - 1.01
   * - M5
     - 124
     - 1.23
     - 1.07
   * - M6
     - 3,065
     - 1.21
     - 1.15
   * - M7
     - 487
     - 1.29
     - 1.14

The routed length equals the global router's (median ratio 1.00, 10th to 90th percentile 0.89 to 1.14), so the
difference lies in the values per micron, not in detours. The 339 bus nets among them read 1.14 for
capacitance. The longest nets, the spine repeaters' outputs, read up to 2 times the estimate (``net15903``,
202 um, 43.9 fF against 21.4 fF), where neighbours on M6 run alongside for their whole length.

Change
======

``wire_rc.tcl`` now sets each layer from M2 to M7 to the platform's value times the ratios above (resistance of
M2 and M3 left at the platform's, whose ratio is below 1), and the placement estimate's signal capacitance
1.2 times the platform's blend. The clock wire follows the new M5 value. Run top-12 is the first with these
values; whether the routed loss shrinks is read there.
