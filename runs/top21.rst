======
top-21
======

The top built again after a second change to ``rast_ring`` (8677c09), on lane-15's views, on the machine of
top-20 (15 cores, AMD EPYC, 47 GiB). The tile's RTL is unchanged, and lane-15 stands as the signed-off tile.

Commit handshake after a core reset, again
==========================================

Run top-20's RTL (fa21d36) gave each ring-side handshake an ending phase, but a core reset still cleared the
commit acknowledge and restarted the core's request synchronizer. A request that was still high after the
release was therefore acknowledged a second time. The ring side ended its handshake on the first acknowledge,
and its ending phase closed at the first low sample of the synchronized acknowledge, which fell in the gap that
the reset left between the two. A write of 1 to bit 0 at that edge raised a new request while the second
acknowledge was still in the ring side's synchronizer; the request dropped one ring clock later, and the core,
which had seen it with the block full, withdrew: ``prim_ready`` rose with quads still held at the east port,
nothing loaded, and the contract error stayed set.

The change (8677c09) removes the cause on the core side, as the snapshot handshake already had it: the commit
acknowledge and its request synchronizer have no core reset. The acknowledge rises only with a load out of reset
(``commit_take`` now includes the synchronized reset) and falls only after the request, so the core
acknowledges each request once. A commit loaded before a core reset is no longer repeated; one pending through
the reset stays pending and loads in the first clock after the release, so ``prim_ready`` rises one clock later
than after a reset without a commit, and no record takes the reset configuration. The ring side is unchanged.

Checked by reading the RTL: the snapshot handshake already had this form; a ring reset drops the request in its
first ring clock, and the core drops the acknowledge within three clocks, inside the ring reset's four ring
clocks, so the ring side leaves the reset with the acknowledge low.

Bench
=====

The ``core_reset`` run ends with a second sweep, the commit restart sweep (365170d): a write of 1 to bit 0
served at ring edge R0 commits the unchanged shadows, which the core loads at once; ``rst_n`` falls 2 to 20
clocks after R0 (step 2) for 1 to 13 clocks (step 3); with the east port stalled, one beat brings a primitive out
of contract and one with a quad as soon as the reset has released; a second write of 1 is served at R1 to R9,
and every other ring edge reads register 3 (450 points). The checks: once ``prim_ready`` has fallen after the
second write with the quad's primitive accepted, bit 0 reads 1 and ``prim_ready`` stays low while the quad is
owed; the first read of 0 after the fall shows the contract error cleared by the load (set, if the primitive out
of contract was accepted after the fall); a write that follows a read of 0 reads 1 for four edges. The record
that waits through the run's first core reset, with a commit pending in the core, is now expected three clocks
after the release instead of two.

Verilator, with the sign-off's flags, ``core_reset`` alone:

.. list-table::
   :header-rows: 1

   * - RTL
     - points failing
     - failure lines by kind
   * - 7d37d08 (fa21d36's ``rast_ring``), with the first-access check at two clocks
     - 147 of 450 (writes at R1 to R4)
     - 948 ``prim_ready high ... while a commit waits for 1 quads in flight``; 118 ``bit 0 reads 0 ... while
       prim_ready is held for a commit and a quad is owed``; 119 ``bit 0 reads 0 at Rn, n edges after a write
       of 1 that found no commit pending``; 39 and 2 with the contract error read 0 and 1 against the expected
       value
   * - 8677c09
     - 0 of 450 (``core_reset`` 5.5 s, 173 us simulated)
     - ``commit restart sweep: 450 points passed``

The first sweep (266 points) passes on both. The failures at R1 and R2 on the old RTL are the load repeated
after the reset with the quad already accepted, which the core then withdrew when the ring side dropped the
request on the acknowledge from before the reset; those at R3 and R4 include the write that the repeated
acknowledge ended one ring clock after its request.

``signoff run signoff/rast_top.toml --only lock,design,bench,coverage,mutants -j 3`` at 365170d (8677c09's RTL):
bench 16 of 16, coverage 100% of 967 lines and 278 branches, mutants 28 of 30 and 18 of 20 in control (the same
four survivors as top-20's run: ``u_lane2.lane_enable`` stuck at 1, one SRAM read-data bit stuck at 1, ``!last``
stuck at 1 in ``u_lane3``'s depth walk, ``u_lane4.block_test.pass`` stuck at 0). The ring chain bench
(``make ring-chain``) and the four-state check (``make xcheck``) pass.

The sweep's limits: ``clk`` and ``ring_clk`` keep one phase, so the reset moves in whole clocks and in steps of
two; the primitives are sent at the release, so writes at R1 to R3 often come before the block holds the quad,
and those points check only the handshake; the snapshot handshake and a ring reset during a commit have no sweep
of their own.
