==============================
top-21, ECO on the routed top
==============================

The last three stages of the top (``5_6_hold``, ``5_7_setup``, final report and GDS) run again on top-21's
flavour-swap database (``5_5_eco.odb``, ``runs/top21.rst``), with the changes below; placement, the tree and
routing are top-21's. Same machine (15 cores, AMD EPYC, 47 GiB), 12 threads, lane-15's views. The stages were
started with ``make -o build/top/results/asap7/rast_top/base/5_5_eco.odb build/top/results/asap7/rast_top/base/6_final.odb``
so that the routed database was not built again.

What top-21's sign-off left, by cause
======================================

Read from top-21's sign-off database and extraction with OpenSTA sessions of one corner each (scratch scripts,
not part of the flow):

- ``quad_valid[0..3]`` (-34.2 ps at SS) start at ``u_core_reset.stage2``, which the post-tree hook hangs on a
  local chain of 20 BUFx8 stages in LVT so that it is clocked at the port registers' mean (650.0 ps); its path
  to the east edge is 480 ps of wire and repeaters. Every stage swapped to SLVT gains about 3.5 ps there (all 20:
  +42.6 ps), and the chain's registers launch nothing with less than 18.6 ps of hold at FF.
- Port skew (59.4 ps at SS) comes from nine leaves of the output FIFO to which the tree hook's leaf balancing
  had given a second stage: their registers lay 59 to 62 ps after the port registers' mean, against 47 ps for
  the next leaves.
- Slew: the ten loads of ``net16515`` read 326.2 ps at sign-off where the hold ECO's own extraction read them
  under 320 ps after it had grown their driver once.
- Hold: ``scan_in[18]`` into ``u_merge.out_data[198]``'s scan input missed by 22.5 ps before the hold ECO, and one
  BUFx2 took it only to -7.7 ps; the stage put one buffer at each pin, whatever the miss.
- The merge loop (-52.9 ps): the worst slack from each tile into each tile's ``head_pop`` inputs, in ps at SS
  (rows launch, columns capture):

  .. code-block:: text

     from\to   0      1      2      3      4      5      6      7
     lane0   -14.1   -7.6   36.0   39.1   16.2   17.6  -23.7    7.1
     lane1    -6.4    2.5   32.4   35.5   22.4   23.9  -17.5   11.3
     lane2    55.3   49.0  123.2  117.7   84.1   85.6   44.2   76.2
     lane3    58.2   51.9  107.8  121.7   87.0   88.5   47.1   79.1
     lane4    14.5    8.2   61.6   60.1   72.5   64.8   20.0   51.9
     lane5    18.2   11.8   52.1   50.6   67.8   75.4   17.3   54.8
     lane6   -37.5  -43.2    8.3   13.3   10.0   11.4  -14.3   13.9
     lane7   -52.9  -46.6   12.1   17.0    6.5    8.0  -21.5   14.2

  A tile's clock moves every path it launches one way and every path it captures the other, so no choice of
  tile clock arrivals brings a loop above the mean of its slacks: lane0 with lane6 stays at -30.6 ps, lane1 with
  lane6 at -30.3 ps, and a tile into itself (-14.1 ps for lane0, -14.3 ps for lane6) does not move at all. The
  tile clocks were therefore left as they are; the loop needs shorter data paths.

Changes to the stages
=====================

- ``flow/rast_top/repeater_moves.tcl`` (4c18b79): the setup ECO stopped on top-21 with ``invalid command name
  "NULL"`` because a path to an output port offered the port's pin, whose instance is the top, as a repeater
  candidate. Such pins are skipped.
- ``flow/rast_top/eco_hold.tcl`` (9600e90, then f39312d, see below), before its slew and hold repair:

  - output ports that miss setup at SS from a register on a local delay chain have the chain's stages swapped to
    SLVT, from the root, one at a time, until the ports have 10 ps; a swap that takes the hold of the chain's
    registers' paths at FF below the smaller of its value before and 6 ps is undone;
  - a leaf whose port registers lie more than 40 ps after the port registers' mean at SS has its driver fed from
    the net above the single-load buffer in front of it, which is taken out (one stage, about 24 ps, fewer);
  - slew limits of 320 ps are read 10 ps tighter;
  - hold buffers go in one a round, up to four rounds, while the pin is below the margin at FF with the new nets
    unwired and its setup slack at SS is at least 40 ps (60 before; one BUFx2 costs about 25 ps at SS, and seven
    ``port_data`` inputs from ``quad_ready`` with 40 to 54 ps of setup were left at -0.2 to +0.8 ps of hold on
    top-21).

Results
=======

.. list-table::
   :header-rows: 1

   * - stage (commit)
     - what it did
     - its own timing after routing
   * - hold ECO, first form (9600e90), 21:57 to 22:34
     - 12 chain stages to SLVT (``quad_valid`` -33.26 to +12.74 ps at the stage's estimate, hold from the chain's
       registers at FF 17.1 to 8.3 ps); 14 leaves lifted (port registers -32.8/+62.0 to -30.9/+39.9 ps about
       their mean at SS, lifted nets still on their old extraction); 56 pins over the tightened slew limits, 14
       drivers grown (OR4x1 to OR4x2 at ``u_merge.out_data``, two buffers); two tile outputs at 100.1 ps against
       100 left by a rule that this form had; 22 hold buffers in three rounds (three in series at
       ``u_merge.out_data[198]``'s scan input, three at ``u_merge.in_flight[3]``'s scan enable, one at each of
       the seven ``port_data`` inputs); 44 cells changed, 110 nets routed again (551, 33, 27, 4, 4, 0 violations)
     - setup -52.89 ps at SS, TNS -0.251 ns (-0.382 before); hold +3.23 ps at FF (-22.48 before)
   * - setup ECO (4c18b79), 22:36 to 23:13
     - 17 repeater moves: -52.89 to -9.19 ps at its placement estimate; 17 cells and 30 nets routed again
     - -60.24 ps at SS: worse than its input, so the stage gave its input (kept as
       ``5_7_setup_rejected.odb``)
   * - final report and GDS, 23:13 to 23:18
     -
     -

The setup ECO's moves, read from the rejected database's own extraction: the worst path gains 24.1 ps
(``u_lane0/head_pop[1]``, -52.9 to -28.8 ps), and ``u_lane0/head_pop[4]`` loses 55.6 ps (-4.6 to -60.2 ps)
through ``wire32637``, moved 24.8 um towards its load, whose input wire from ``place11804`` came out so slow that
the BUFx12f took 112.4 ps to drive 3.35 fF. Legalization moved three of the 17 cells 10 to 22 um from their
targets, into the spine, because the targets lay inside tiles. A first run of the stage on top-21's own hold ECO
database (21:21 to 21:56) read -52.89 to -33.18 ps at its estimate and -60.28 ps routed. The moves are judged on
placement estimates of the changed nets, which the routed spine does not keep.

Sign-off of the first form
--------------------------

``signoff run signoff/rast_top.toml -j 10 --out build/top_signoff --record`` at 9600e90, 23:27 to 23:59:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 331 s
           fail slew/func/SS: 2 pins over; worst u_lane0/head_data[148] 0.1001 ns (at most 0.1), u_lane4/head_data[205] 0.1001 ns (at most 0.1)
   OPEN  slack        35 of 36 items passed, 335 s
           fail setup/func/SS: -0.052891 ns (at least 0), u_lane7/head_null[0] to u_lane0/head_pop[1]; 17 of 13422 endpoints miss, by 0.2456 ns in all
   FAIL  clocks       16 of 17 items passed, 616 s
           fail pending/*: nothing fails under the pending row rast_top:clocks: remove the row
   PASS  drc          3 of 3 items passed, 1936 s
   PASS  lvs          7 of 7 items passed, 641 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rast_top (not signed off): 26 passed; failed: clocks; open: slack, electrical

Hold at FF +3.2 ps, output setup passes, port skew 47.8 ps at SS, 42.9 ps at TT and 41.0 ps at FF (the latest
port register is ``u_merge.out_data[198]``, which sign-off counts through ``scan_in[18]`` and the stage's lifts do
not, since they read the data ports only). ``clocks`` fails only because the pending row was still listed. The two
tile outputs are the ones that top-21's stage had buffered: the first form's rule left a tile output alone
when it was within the slew margin, although a tile's 100 ps limit is not tightened. f39312d gives them their
buffer again.

Second form
-----------

The chain of stages at f39312d was started on the same database and had reached the hold ECO's detailed
routing (four violations left) when its machine stopped; the build folder was lost with it, and no figure of
the second form was read. The next record builds the tile and the top again from the checkout and runs the
second form on them.
