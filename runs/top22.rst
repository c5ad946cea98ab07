===================
lane-16 and top-22
===================

Both levels built again from the checkout on a new machine of the same kind (15 cores, AMD EPYC, 47 GiB),
because the build folder of top-21 was lost with its machine. The RTL is that of 8677c09 at both levels; the
flow is that of 48a0ce7: the hold ECO's second form (9600e90 and f39312d) and the setup ECO left out by default
(``SETUP_ECO=1`` runs it).

Lane-16
=======

``make final-lane`` and ``make views-lane`` (8 threads) at 41943c9, 00:19 to 01:36 (1 h 17 min), from an empty
build folder. The tile's own report after its ECO: setup +5.28 ps at SS, hold +3.68 ps at FF, leakage at SS
0.2174 mW; the same figures as lane-13 (+5.3, +3.7). ``make signoff-lane SIGNOFF_JOBS=3`` (01:37 to 02:12)
reads:

.. code-block:: text

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +5.28 ps and hold +3.68 ps. It was run again with ``--record`` (``signoff run signoff/rast_lane.toml -j 3
--out build/lane_signoff --record``, 03:32 to 04:16, beside the top's detailed routing): SIGNOFF PASS, 27 passed,
whose 18 figures written to ``signoff.csv`` equal those already there from lane-13 (build-1) to the last digit.

Top-22
======

``make final-top`` (12 threads) at 48a0ce7, from 01:37, with lane-16's views.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, scan replacement, floorplan
     - 01:37 to 01:41
     -
   * - placement
     - 01:41 to 01:58
     - timing repair stopped at -156.3 ps at SS on ``u_counters.stalls[31]`` (top-21: -137.1 ps on
       ``quad_valid[1]``)
   * - clock tree and its hook
     - 9 min (01:58 to 02:07)
     - port registers -22.9/+27.3 ps about their mean after the port balancing; the core reset's local chain of
       16 stages at 659.0 ps against 672.3 ps; setup -106.18 ps at SS (``u_counters.stalls[31]``), hold
       -19.85 ps at the stage's end (top-21: -90.69 ps, -20.52 ps)
   * - global routing and its hook
     - 71 min (02:07 to 03:18)
     - no overflow; the stage's repair left -14.39 ps (``u_lane6/head_pop[0]``); 376 pins over the slew limits,
       whose repair at a 10% margin took setup to -111.42 ps and the repair after it back to -56.75 ps; 12
       repeater moves kept (TNS -1.126 to -1.026 ns), 48 halfway repeaters undone (-56.75 to -91.48 ps);
       -52.10 ps at SS at the stage's end, on ``u_lane7/bus_data[293]`` from the dispatch register at the west
       edge, hold +17.60 ps at FF

The merge loop after the tree, on placement estimates at SS (``u_lane*/head_*`` into each tile's
``head_pop``, rows launch, columns capture, ps; a scratch OpenROAD session on ``4_cts.odb``, not part of the
flow):

.. code-block:: text

   from\to   0      1      2      3      4      5      6      7
   lane0    26.1   21.5   63.6   62.6   21.5   20.1   16.3   13.1
   lane1    19.2   22.1   60.5   59.5   18.4   17.0   18.3    9.9
   lane2    70.7   69.8  135.9  123.5   79.7   78.2   75.7   71.2
   lane3    69.6   68.8  123.4  133.9   78.6   77.2   72.1   70.2
   lane4    80.3   79.5  131.4  130.5  110.6  100.2   94.9   90.5
   lane5    99.7   99.7  149.2  147.7  113.8  121.6   99.7  100.3
   lane6    12.8   12.0   63.9   63.0   30.4   30.0   39.3   32.6
   lane7    13.5   12.8   64.7   63.7   27.7   25.6   12.1   14.7

The tiles' clock pins lie within 268.7 to 291.9 ps there. The worst loop path (``u_lane1/head_end[0]`` into
``u_lane7/head_pop[1]``, +9.9 ps) spends 450.5 ps from the tile's clock pin to its flag pin (the tile's own tree
included), 125 ps in three buffers to the centre column, about 330 ps in twelve cells of the choice, and 73 ps
in the last buffer and its 26.6 fF wire to the far tile, whose pin then sees 135.5 ps of slew against its
100 ps limit; the tile's setup at that pin is 80 ps.
   * - detailed routing
     - about 51 min (03:18 to 04:09), peak 25.0 GB
     - no violation left; setup -11.82 ps at SS, TNS -0.093 ns, hold -8.04 ps at FF in the routed database
       (top-21: -52.79 ps, -24.42 ps)
   * - leakage recovery and flavour-swap ECO
     - 04:10 to 04:16
     - 5,326 cells of LVT and SLVT offered to RVT; leakage at SS 1.594 to 1.395 mW; three setup swaps; setup
       -11.83 ps at SS (``quad_valid[1]``; the merge loop into ``u_lane1`` -9.76 ps), TNS -0.051 ns, hold
       -8.06 ps at FF (``u_input.west_data[293]``)
   * - hold ECO, second form (9600e90, f39312d)
     - 04:16 to 04:44
     - six stages of the core reset's local chain to SLVT (``quad_valid`` -11.83 to +12.91 ps at the stage's
       estimate, hold from the chain's registers at FF 17.83 to 14.25 ps); six late leaves lifted (port
       registers -28.0/+45.0 to -26.9/+40.5 ps about their mean at SS); five pins over the tightened slew limits,
       four drivers grown up to four times and one buffer beside ``u_lane5/head_end[1]``, with
       ``u_lane7/head_pop[2]`` (108.9 ps) and ``u_lane1/head_pop[1]`` (101.7 ps) still over the tile's 100 ps at
       the stage's estimate, the second left because its setup (3.4 ps) was short of a repeater's; 20 hold
       buffers in two rounds; 31 cells changed and 52 nets routed again (128, 6, 3, 0 violations); setup
       -36.72 ps at SS, TNS -0.059 ns, hold +3.07 ps at FF, from the stage's own extraction
   * - setup ECO
     - not run
     - ``SETUP_ECO`` unset (48a0ce7): the stage's output is a copy of the hold ECO's database
   * - final report and GDS
     - 04:44 to 04:50
     -

What the hold ECO cost
----------------------

The stage's one loss is ``u_lane1/head_pop[1]``: -36.72 ps at SS after the stage against -9.76 ps for the
worst ``u_lane1`` pop before it. The slew repair grew that pin's driver ``place22802`` from BUFx10 to BUFx24
(LVT) in four rounds; the cell stayed where it was (0.75 um to the west), but its net ``net22801``, whose
wire the stage destroys and routes again because the pin moved, came back with a resistance of 4,760 ohm in
the extraction against 1,553 ohm before, and the tile pin 112 um away now sees 212.7 ps of slew and 70.6 ps of
wire delay. The stage judged the sizes on the net's old extraction, which the new route does not keep. The
other pops into ``u_lane1`` (-10.77 and -8.19 ps) and ``u_lane0/head_pop[1]`` (-3.58 ps) are where the flavour
swap left them.

The merge loop before the hold ECO
----------------------------------

From the routed extraction of ``5_5_eco.odb`` (scratch sessions of one corner each), the worst slack from each
tile's head pins into each tile's pops at SS, ps:

.. code-block:: text

   from\to   0      1      2      3      4      5      6      7
   lane0    35.4   22.8   30.6   23.8   13.6   13.9    6.5    9.7
   lane1    31.7   33.4   36.3   23.9   13.6   14.0    8.0    8.1
   lane2    28.3   22.6   55.9   43.0   27.7   32.3   13.3   13.5
   lane3    38.6   27.2   49.2   58.9   36.9   38.1   13.1   13.2
   lane4    10.7    4.7   30.1   28.4   32.5   30.7    6.4   12.7
   lane5    29.8   28.6   38.3   29.0   29.7   38.5   29.5   33.6
   lane6     1.1    2.3   17.4   12.2   10.0   10.0   11.2    8.4
   lane7    -2.6   -9.8    9.0    8.0    7.5   10.6    3.8   10.4

Hold on the same paths at FF is 144.0 ps or more. The loop ``u_lane1`` to ``u_lane7`` and back sums to -1.7 ps
(8.1 and -9.8), so tile clock arrivals could bring both to -0.85 ps and no further. On the worst path
(``u_lane7/head_end[0]`` into ``u_lane1/head_pop[3]``), the BUFx24 ``rebuffer34160`` drives four loads on
45.8 fF, and its far load, an OR4x1 of the choice, sees 175.0 ps of slew after 58.0 ps of wire and takes
71.7 ps: 130 ps from that buffer's output to the OR4x1's. A repeater in front of that load, or the OR4x1 placed
at the wire's end nearer the buffer, is where the loop's next 10 ps lie.

Sign-off
========

``signoff run signoff/rast_top.toml -j 10 --out build/top_signoff --record`` at 48a0ce7 with this record
uncommitted, 04:50 to 05:20, beside the project's checks below:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 137 s
           fail slew/func/SS: 2 pins over; worst u_lane1/head_pop[1] 0.2139 ns (at most 0.1), u_lane7/head_pop[2] 0.1056 ns (at most 0.1)
   OPEN  slack        35 of 36 items passed, 138 s
           fail setup/func/SS: -0.036717 ns (at least 0), u_lane7/head_end[0] to u_lane1/head_pop[1]; 4 of 13422 endpoints miss, by 0.05925 ns in all
   FAIL  clocks       14 of 16 items passed, 446 s
           fail port_skew/func/SS/clk: 0.059168 ns (at most 0.05), u_merge.out_data[198]$_DFF_P_/CLK at 0.6896, mean 0.6304; 1 of 1830 port registers over
           fail port_skew/func/TT/clk: 0.052249 ns (at most 0.05), u_merge.out_data[198]$_DFF_P_/CLK at 0.5312, mean 0.479; 1 of 1830 port registers over
   PASS  crossings    9 of 9 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 603 s
   PASS  drc          3 of 3 items passed, 1709 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rast_top (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The other slack items pass: hold +2.7 ps at FF in both modes, output setup at SS. The slew items of the other
modes and corners name the same two pins (213.9 ps at SS, 212.8 ps at TT, 214.1 ps at FF on the first).
``clocks`` fails rather than stands open because its pending row had been taken out after top-21's sign-off
with the hold ECO's first form, where port skew passed at 47.8 ps; the row is back with top-22's figure.
With the rows of ``signoff/pending`` written for top-22, ``signoff run signoff/rast_top.toml --only
slack,electrical,clocks -j 10 --out build/top_pending_check`` (05:22 to 05:28) reads all three OPEN.
Static drop 1.21% on VDD and 1.44% on VSS; 221.04 mW on the workload at TT; 1,075,600 um of wire; bench 16 of
16, coverage and mutants (28 of 30, 18 of 20, the same four survivors as top-21's run) pass inside the same
run. The run wrote top-22's figures to ``signoff.csv``.

Project checks
==============

- Flat timing (``make check-flat-timing``): fails on the merge loop alone, setup -51.2 ps at SS into
  ``u_lane1`` (from ``u_lane7``), where sign-off reads -36.7 ps through the tile's views; into the other tiles
  +2.6 to +18.5 ps; the top's own paths pass (setup +4.6 ps at SS, hold +4.4 ps at SS and +2.7 ps at FF).
- Vt mix (``make check-vt-top``): 80.6% RVT, 2.2% SLVT in the final database (7.3% SLVT before recovery);
  leakage of the top's own cells at SS 562.9 uW routed, 362.9 uW after recovery, 367.6 uW final; fails on setup
  -36.7 ps at SS only (hold +4.4 ps at SS and +2.7 ps at FF).
- Scan shift (``make check-scan-top``, 04:50 to 05:20): 0 failed, each of the 21 chains intact.
- Not run on top-22: the floorplan figures, the top's views and the hand-off folder.

The picture ``runs/top22_units.png`` is ``make picture-top`` on the final database.

What top-22 leaves, and where each miss starts
==============================================

- Merge loop setup: -9.8 ps in the routed top before the hold ECO (``u_lane7`` into ``u_lane1``), 1.7 ps short
  in sum over the pair ``u_lane1`` and ``u_lane7``; the 130 ps from ``rebuffer34160``'s output to the OR4x1 on
  its far branch is the largest loss on the path.
- The hold ECO's slew repair grows a driver in rounds judged on the old extraction, and the grown driver's net is
  routed again; on ``net22801`` that route came back three times as resistive, which cost the loop 27 ps and
  left the pin at 213.9 ps of slew. The stage keeps no check of a grown driver against its routed result.
- Port skew: ``u_merge.out_data[198]`` is a port register for sign-off through ``scan_in[18]``; the tree hook's
  port balancing (``cb_balance_ports``) and the hold ECO's lifts list the data ports only.
- Global routing read -52.10 ps on the bus from the dispatch register into ``u_lane6`` and ``u_lane7``, and the
  routed database -10.14 ps there before the swaps; the plan's fallback for that bus is a register in the
  centre column, which adds a clock of latency (18 against the limit of 18).
