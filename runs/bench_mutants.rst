==================
Bench and mutants
==================

The bench (eleven runs, twelve from mutants-6) was run with mutants several times. Each run is ``signoff run
signoff/rast_top.toml --only design,bench,mutants``. The draw follows each expression's text, so the mutants
change when the RTL changes.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and bench
     - all modules
     - control logic
     - survivors
   * - mutants-1
     - 0364b17
     - 26 of 30
     - 15 of 20
     - 8, 14, 24, 29, 90, 95, 96, 107, 108
   * - mutants-2
     - 3c7078b
     - 29 of 30
     - 17 of 20
     - 14, 90, 96, 108
   * - mutants-3 (clean-clone CI)
     - 91da76d
     - 27 of 30
     - 18 of 20
     - 13, 14, 23, 90, 99
   * - mutants-4
     - 91da76d, new scissor vectors
     - 28 of 30
     - 18 of 20
     - 13, 14, 90, 99
   * - mutants-6
     - RTL of bc195c3 (port reset copies), bench with the test_mode run
     - 28 of 30
     - 18 of 20
     - 14, 15, 90, 99 (13 and 14 of mutants-4, renumbered)
   * - mutants-7
     - RTL after top-14 (port reset copies taken out), bench with the test_mode run
     - 28 of 30
     - 18 of 20
     - 13, 14, 90, 99
   * - mutants-8
     - RTL of 8677c09, bench and masks vectors of 0d8c850 (rate floors)
     - 28 of 30
     - 18 of 20
     - 13, 14, 90, 100 (99 of mutants-7, renumbered)
   * - mutants-9
     - RTL of 8677c09, bench of 375c06c (latency bound added)
     - 28 of 30
     - 18 of 20
     - 13, 14, 90, 100

Mutants-1 showed gaps that the bench then closed. The masks run now commits every single-lane and two-lane
mask, which reaches every entry of dispatch's lane table (survivor 8). The contract run adds thin slivers whose
doubled area lies between 1 and 64 units in both windings (24) and one out-of-contract primitive through each
lane (29). Every snapshot is followed on the ring by reads of registers 4, 5 and 3, which must still show the
last capture for two ring clocks (95). The latency run checks when each primitive of a two-record beat must
end, which catches a queue that refuses a block one clock too long (107).

The survivors that remain were read in the RTL and change no output:

- 13, ``u_lane2.lane_enable`` stuck at 1. The disabled lane's clock keeps running. The lane gets no take
  strobe while it is disabled and its queue stays empty, so only power changes.
- 14, bit 61 of SRAM word 3 in bank 1 stuck at 1. That is record bit 253, ID bit 13. A quad carries only ID
  bits 8 to 0, and the lane reads the upper bits nowhere.
- 90, ``issue & !last`` forced to ``issue`` in the depth walk. The walk also steps on the last block, but that
  block was captured on the same edge and the next load carries no valid block. The next primitive's load
  wins over the step.
- 96 and 99, the block-test pass register stuck at 0. At 16 pixels per clock there is one pass, so the
  register is loaded with 0 on every load and every step.
- 108, the reset of the buffer's read row. The mutant turns on a reset write that the normal write overrides
  whenever the reset is inactive, so it behaves as the original.

Survivor 23 of mutants-3 (bit 28 of the per-quad depth offset from the unclipped to the clipped origin in
x) was a gap of the bench: it needs a large plane coefficient together with a clip shift. The scissor run now
sends primitives with large positive and negative A and B through every lane with clip shifts of 0 to 3
quads in x and in y. Mutants-4 (``build/mut23_mutants``, the same RTL with the new vectors) caught it
(``23,all,caught,test=scissor``) and passed both bars with the other four survivors unchanged.

Not done: signoff could not try the survivors for differences that no output uses, because the design is
too large for that analysis, so the arguments above rest on reading the RTL.

Mutants-5 (``build/bench_h/full``, RTL 1c56c9b with the reset stretch, and the bench of commit fc77918 with
the 8-pixel box, the short resets and the refused packet sent back in) caught 28 of 30 mutants and 18 of 20
control mutants. The survivors are 13, 14, 90 and 99, the same four as in mutants-4, and the arguments above
still hold. Coverage in the same run was 100% of lines (939 of 939) and 99.63% of branches. The one branch
left is the ``test_mode`` side of the reset bypass in ``rast_reset_sync``, because the bench never enters test
mode. The bench also applies no second reset pulse while a stretch runs.

Mutants-6 (``signoff run signoff/rast_top.toml --only design,bench,mutants,coverage -j 6``, 2026-12-22, 311 s
for the mutants) runs the RTL of bc195c3, in which registered copies of the core reset gate ``prim_ready`` and
``quad_valid``, with the bench's twelfth run, ``test=test_mode``. That run sends the quads vectors with
``test_mode`` high from the first clock, where the specification has both resets come straight from their pins:
the monitor then takes the core and ring resets as the pins' levels, checks that the ports are closed in every
clock with ``rst_n`` low, and compares every quad slot with the model. The top's mutant run on bc195c3 had one
new survivor, ``rst_n`` inverted in the ``test_mode`` branch of the first east reset copy
(``rtl/rast_port_reset.sv``, line 18); applied by hand to that copy's input in a scratch copy of the tree, it
fails the new run at clock 134 (slot 1 carries the quad due in slot 0). In mutants-6 it is caught, and the
four survivors are the four of mutants-4 and mutants-5, whose arguments above still hold. Coverage in the same
run reached 100% of lines and 100% of branches, since the ``test_mode`` side of both reset bypasses is now
entered. The bench now has twelve runs, the most that the design's JSON may list.

Mutants-7 (``signoff run signoff/rast_top.toml --only design,bench,mutants,coverage -j 6``, 2026-12-22, 327 s
for the mutants) runs the RTL with the port reset copies taken out again, after top-14's sign-off failed
``crossings`` on them. The bench passes 16 of 16 runs, the mutants catch 28 of 30 and 18 of 20 in control
with the four survivors of mutants-4 under their old numbers, and coverage stays at 100% of lines and branches.

Rates and latency as pass conditions
------------------------------------

Up to commit 72a3189 the workload and quads runs printed their rates and the latency run its figure, and each
passed at any value; the masks run bounded the single-lane rate from above only. A dispatch whose lanes start with one credit instead of two
(``rtl/rast_dispatch.sv``, the reset value of ``credit_count`` changed from ``2'd2`` to ``2'd1``) therefore
passed every run: the records and their order are unchanged, and only the rates fall. With that change in a
scratch copy of the tree, built with Verilator as the sign-off builds the bench, the workload run read 1.603
primitives per clock (999 primitives leaving the east port in 623 clocks) and the single-lane window 0.250
(lane 2, 99 primitives in 396 clocks).

Commit 0d8c850 makes the rates pass conditions, with the bars of the plan's bench table (section Credit
loops for the single-lane figures):

- ``workload`` fails below 2.0 primitives per clock, and ``quads`` below 4.0 quad records per clock.
- ``masks`` ends with 24 one-block primitives on each lane alone (``tests/gen_cases.py``). Every stretch of
  at least 16 one-block primitives with one lane enabled, timed from its fifth primitive, must lie between
  0.50 and 0.55 primitives per clock on lanes 0 to 3 and between 0.40 and 0.55 on lanes 4 to 7, and the run
  fails when a lane has no such stretch. The lane-2 window of 100 primitives keeps its upper bound and gains
  the lower one.

Commit 375c06c adds the requirement's latency bound: ``latency`` fails when a primitive sent into an idle
block leaves its first quad more than 18 cycles after its input handshake.

Runs, 2026-12-26:

.. list-table::
   :header-rows: 1

   * - tree
     - how it was run
     - result
   * - 0d8c850 as committed (mutants-8)
     - ``signoff run signoff/rast_top.toml --only lock,design,bench,mutants,coverage``
     - bench 16 of 16 (95 s), rates 2.000, 4.000, 0.502 on the lane-2 window; each lane alone 0.513
       (lanes 0 to 3) and 0.413 (lanes 4 to 7) over 19 intervals; mutants 28 of 30 and 18 of 20, survivors
       13, 14, 90 and 100; coverage 100% of 967 lines and 278 branches
   * - 375c06c as committed (mutants-9)
     - the same command
     - bench 16 of 16 (93 s), the same rates and latency 17 cycles; mutants 28 of 30 and 18 of 20 with the
       same four survivors; coverage 100% of lines and branches
   * - 0d8c850 with one credit per lane after reset
     - clean clone, ``signoff run signoff/rast_top.toml --only design,bench``
     - bench FAIL, 14 of 16: ``workload`` at 1.603 primitives per clock, ``masks`` at 0.250 on lane 2
   * - 0d8c850 with one credit on lane 0, lane 3 or lane 7 alone
     - scratch Verilator build, ``masks`` and ``workload`` runs
     - ``masks`` fails on that lane (0.250, 0.250, 0.200); ``workload`` fails for lane 7 alone (1.598) and
       passes for lane 0 or 3, since one credit over a four-clock round trip still gives the 0.25 per lane
       that two primitives per clock need
   * - 0d8c850 bench with the east port ready in 95% of clocks during ``quads``
     - scratch Verilator build, ``quads`` run
     - ``quads`` fails at 3.830 quad records per clock (1904 in 497 clocks)
   * - 36eda75, clean clone, ``.ci/run`` with an empty HOME
     - ``make ci``, then ``signoff run signoff/rast_top.toml --only gatesim -j 8`` on the top netlist that the
       CI stage ``synth-top`` wrote (tiles from their RTL)
     - CI passes in 25 min 50 s; gatesim passes all twelve runs on the synthesized netlist from three random
       starts and from all ones, with the same rates (2.000, 0.502, 0.413 on lane 7); its final-netlist part
       could not run (no routed top on this machine) and reads as an error
   * - 375c06c with two extra registers on ``quad_valid`` and ``quad_data`` in the output FIFO
     - scratch Verilator build, ``latency`` run
     - ``latency`` fails at 19 cycles (17 without them)

Survivor 100 is the block-test pass register of ``u_lane4`` stuck at 0, the same register and argument as
96 and 99 above. The survivors' arguments are unchanged.

Weakness left: the lower bounds are taken over stretches of 20 primitives on lanes other than lane 2, so a
fault that slows one lane by a single clock in about 20 primitives would still pass; the windows of the
workload and quads runs are 1000 primitives and 476 clocks. One extra clock of latency (18) is within the
requirement and passes.

