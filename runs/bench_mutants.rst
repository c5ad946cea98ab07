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
