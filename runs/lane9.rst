=====================================================
Lane-9: the tile rebuilt with packed edge row sums
=====================================================

Run lane-9 took ``rast_lane`` at e835ae0 through every stage with ``make final-lane`` and ``make views-lane``
in ``build/lane9`` on 8 threads, and was moved to ``build/lane`` for its sign-off run
(``signoff run signoff/rast_lane.toml --record``, ``build/lane_signoff``). The only RTL change from lane-7 is
the declaration of ``s2_edge_sum`` in ``rast_setup``, now a packed array (see the RTL freeze section of the
specification). Flow and constraints are those of lane-8.

Why
===

The register check of lanes 7 and 8 paired 117 registers with the wrong RTL bits. Synthesis had kept the
unpacked ``s2_edge_sum`` as a memory and dropped its constant bit 24, so the flops of bits 25 to 46 carried
names one bit low. With the packed array, synthesis names these flops after the array's alias ``edge_rows3``;
the check matches them by function. A register check on the placed lane-9 netlist (``build/s4_lane9_rtl``,
a configuration copy pointing at ``3_3_place_gp.odb``) passed every item but the stale pending row, with 95
of 13,585 compare points resting on random cycles.

Stages
======

- Synthesis: 47,118 cells, 5,802 um² (lane-7: 46,916 cells).
- Detailed routing: 14,576 markers after the first pass, none after the ninth (1 h 30 min).
- Leakage recovery (``flow/rast_lane/recover.tcl``) and the last repair (``flow/rast_lane/eco.tcl``), from the
  stages' own reports:

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS, SS
     - hold WNS, FF
     - leakage, SS
     - RVT / LVT / SLVT
   * - routed (5_route)
     - +8.60 ps
     - -3.49 ps
     - 0.2724 mW
     - 73.9% / 25.3% / 0.8%
   * - after recovery (5,667 cells to RVT, 131 SLVT to LVT)
     - +5.28 ps
     - -3.49 ps
     - 0.2164 mW
     - 85.4% / 14.3% / 0.3%
   * - after the ECO (8 clock buffers to SLVT, no scan_en driver)
     - +5.28 ps
     - +3.68 ps
     - 0.2174 mW
     - 85.4% / 14.3% / 0.3%

The views' LEF differs from lane-8's only in the lower x of the obstruction boxes (0.931 um against 0.355 um);
pins and outline are the same, so the top's floorplan and routing stand against it.

Sign-off
========

``signoff run signoff/rast_lane.toml -j 4 --record`` on lane-9: **SIGNOFF PASS rast_lane: 26 passed**; not
applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record. Figures from its report
(``build/lane_signoff/report.json``) and ``signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-8
     - lane-9
   * - setup WNS at SS
     - +1.9 ps
     - +5.3 ps (``quad_queue/hold_valid`` to ``quad_queue/entry[5].data[5]``)
   * - hold WNS at FF, both modes
     - +3.8 ps
     - +3.7 ps (``quad_queue/ended[2]`` to the scan input of ``reset``)
   * - worst slew at SS
     - 294.3 ps
     - 268.7 ps (limit 320)
   * - port skew at SS, TT, FF
     - 31.8, 35.7, 37.6 ps
     - 34.4, 37.1, 38.6 ps (limit 50)
   * - clock skew
     - 51.0 ps
     - 55.8 ps
   * - static IR drop
     - passed
     - 0.35% of VDD (limit 1%)
   * - register check (``rtl``)
     - 117 of 4,521 registers differ
     - passed, 6 of 6 items
   * - mutants caught
     - 93.3%, 95.0% in control
     - 93.3%, 95.0% in control
   * - coverage
     - 100% lines, 100% branches
     - 100% lines (514), 100% branches (149)
   * - drc, routing
     - 0 violations
     - 0 violations (13,803 markers of the kit's stock deck, which the check does not count)
   * - final cell area
     - 6,362 um²
     - 6,396.9 um²
   * - wire length
     -
     - 189,634 um, M2 to M5
   * - power at TT, workload
     -
     - 15.51 mW (leakage 0.023 mW)

Scan shift (``make check-scan-lane``, ``build/checks_s4/scan-lane``) passed through both chains of the routed
tile: 0 failed.
