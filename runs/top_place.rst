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

Last trial run
==============

A later trial (``build/top``, from configuration edits that are not committed because they were not yet
tested in CI) took the lane's synthesis settings (an empty adder map), which cleared the counters. Its
placement at SS, with ideal clocks and the same tile abstract, gave WNS -276 ps and TNS -20.2 ns, almost all
in the merge loop:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ps)
   * - merge loop, outer lanes 0, 1, 6, 7
     - -276
   * - merge loop, inner lanes 2 to 5
     - -212 to -221
   * - dispatch pointer to the read register's load
     - -66
   * - ``quad_valid`` and ``prim_ready`` reset gating
     - -48 and -29
   * - dispatch bus to lanes 6 and 7
     - +185
   * - merge data into the output register
     - +220
   * - credits
     - +520

The worst loop path runs from lane 7's ``head_end`` to its ``head_pop[1]``. The tile's clock to flag took
234 ps against its 150 ps budget, the top 702 ps against 550 (about 245 ps of wires and buffers and 460 ps of
logic), and the tile's pop setup 309 ps against 300. The tile abstract is from lane-1, so the tile's two
figures predate the flag and pop changes of lane-5 and lane-6.

Global routing of that trial overflowed (83,858 in all: 58,467 on M6, 21,191 on M4), horizontally over the
tile rows. The head buses of lanes 0, 1, 6 and 7 and the 260-bit beat from the merge to the output FIFO cross
the inner tiles on M6, which the review's count of spine wires (DR-13) left out. A trial clock tree stopped
with RSZ-0060 after 7,095 hold buffers on the SRAM write data.

Not run or open
===============

The merge loop misses by 212 to 276 ps across the boundary, so either the merge choice logic or the tile's
flag and pop paths must lose about 150 ps, or the loop's budget must be reviewed. Flat timing of both levels
was not run. The M6 overflow needs the bus and head routes planned again. Top scan insertion, IR analysis and
every later stage are open.
