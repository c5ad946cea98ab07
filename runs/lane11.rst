=======
lane-11
=======

The tile rebuilt from an empty build folder at commit c615d90 (``make final-lane`` then ``make views-lane``,
8 threads, 11:21 to 14:00, 2 h 39 min with the three corner views), and signed off from that database at the
same commit (``signoff run signoff/rast_lane.toml -j 6``, 14:15 to 14:44):

.. code-block:: text

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   setup_slack_ns=0.00528 hold_slack_ns=0.003682 timed_endpoints=18070 die_area_um2=11031
   mutants: 2 of 2 items passed (survivors 4, 10 and 97 listed by the command)

Setup (+5.3 ps) and hold (+3.7 ps) are lane-10's figures to the tenth of a picosecond: the tile's flow repeats
at a fixed thread count. Its views now carry the 100 ps transition limit on every data input (commit 78ecc9a),
the first database whose views do.

Top RTL change at bc195c3: the port gates of ``prim_ready`` and ``quad_valid`` read registered copies of the
core reset (``rast_port_reset``), one beside each gate, loaded from the synchronizer's next held value so each
equals ``core_rst_n`` in every clock. The top's ``lock``, ``design``, ``bench`` and ``coverage`` checks pass on
it (``signoff run signoff/rast_top.toml --only lock,design,bench,coverage``, 14:35 to 14:42); mutants were not
rerun on it. Run top-13 (12 threads) started from that commit against lane-11's views at 15:16 and was stopped at 17:05,
in the global routing stage's repair, to free the cores for the top's mutant run on the new RTL. Figures from
its logs (``build/top``, not kept by the repository):

- global placement 11 min 52 s, detailed placement 7 min 2 s;
- clock tree 15 min 7 s: the port balancing hook reads 1,832 port registers at 631.8 to 680.1 ps, -24.2/+24.0
  ps about the mean (top-12: -25.0/+29.9), with the reset copies among them in place of ``u_core_reset``;
  repair after the tree ended at +10.1 ps of setup (top-12: -28.8 ps) and met hold at +20.0 ps with 2,961 hold
  buffers (top-12: 5,858);
- global routing: 1,164,802 um of wire; setup repair from the global routes ended at -12.2 ps, 347 endpoints,
  worst on ``u_output.store_data[2][221]`` (top-12: -39.6 ps); the stage's hold repair was cut off.

The top's mutant run on bc195c3 (``signoff run signoff/rast_top.toml --only lock,design,mutants -j 14``, 17:05
to 17:10) passes. One survivor is new and lies in the new code: ``rst_n`` inverted in the ``test_mode`` branch
of an east reset copy (``rtl/rast_port_reset.sv``, line 18), since no bench run drives ``quad_valid`` with
``test_mode`` high. It stands as a listed miss of the bench, for a test of the port gates in test mode.
