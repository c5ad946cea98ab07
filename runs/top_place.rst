=====================
Top placement trial
=====================

These runs took ``rast_top`` through synthesis, the floorplan and placement with eight tile abstracts and
eight SRAMs, to test the floorplan generator, the power grid and the constraints. They are a trial: the
tile abstract came from the first lane version (lane-1) at placement, without its clock tree, and timing was
not yet worked on. Each run is ``make place-top`` in ``build/top``; the timing figures are the flow's own
reports at SS with 5% OCV and 30 ps uncertainty, with ideal clocks.

Floorplan
=========

.. image:: top_floorplan.png

The floorplan generator (``flow/top_floorplan.py``) read the tile abstract (105.3 um square) and the SRAM
(8.36 um by 33.6 um) and gave a die of 535.248 um by 223.020 um, exactly 2.4 to 1. The west region is
46.92 um wide with the bank 0 column (FN) against the west edge and the bank 1 column (N) at x = 37.48 um,
so that both columns face the buffer logic between them. The centre column is 34.128 um, the east region
10.848 um, the spine 9.96 um and both plain channels 9.996 um. The north-west tiles are N, the south-west
FS, the north-east FN and the south-east S. Every region is wider than the plan's minimum, because the tile
is 105 um against the planned 80 um and the outline follows the 2.4 ratio.

Synthesis
=========

The top synthesized to 20,703 instances, of which 16 are macros (eight tiles, eight SRAMs), so about 20,690
standard cells against the planned 18,000, and about 2,700 um² of top logic.

Timing
======

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - worst endpoint
   * - global placement
     - -329.8
     - -28.0
     - ``u_counters.quads[31]``
   * - detailed placement
     - -320.3
     - -26.5
     - ``u_counters.quads[31]``

The worst path was the counter of quads sent. Synthesis built its 32-bit increment as a ripple of 30
half adders (``HAxp5``) from the stock adder map::

  Startpoint: u_output.quads_count[0]$_SDFF_PN0_
  Endpoint: u_counters.quads[31]$_SDFF_PN0_
  ... (HAxp5_ASAP7_75t_L) _35201_/CON v
  ... (XOR2x2_ASAP7_75t_R) _29761_/Y ^
  -320.32   slack (VIOLATED)

The fix is the lane's synthesis recipe at the top too (an empty adder map and no ABC pre-mapping), which the
top configuration has not yet taken in. Hold at placement was -11 ps at the SRAM write-data pins, which need
about 50 ps of hold at every corner.

Not run or open
===============

The merge loop and the dispatch bus were not timed across the tile boundary: the trial's tile abstract had
no clock tree and belonged to an older tile, and flat timing of both levels was not run. Global routing, the
congestion of the spine and of the M6 bus (DR-13), and every later stage are open. The placement figures
above name no merge or bus path because the counter paths dominated the reports.
