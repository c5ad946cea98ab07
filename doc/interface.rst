========================
Kilcullen-RAST interface
========================

``rast_top`` takes primitive records on its west port, sends quad records on its east port and is configured
over a register ring on its own clock. Inside it, each lane tile ``rast_lane`` takes records from a shared bus
and shows its oldest quads to the merge. The record formats and the rasterization rules are in
*Kilcullen-RAST specification*, section Records, and the Python model ``model/rast_model.py`` computes the
expected quads from them.

Budgets count from the mean clock arrival at the registers. "In by t" is the latest arrival of an input after
its clock edge, and "out by t" the time within which an output is valid. The 30 ps setup uncertainty comes
off the block's side.

Top level
=========

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - core reset, active low
   * - ``prim_valid``
     - in
     - 2
     - ``clk``
     - in by 450 ps
     - bit k marks record k of ``prim_data`` valid
   * - ``prim_ready``
     - out
     - 1
     - ``clk``
     - out by 550 ps
     - the block accepts a beat at this edge
   * - ``prim_data``
     - in
     - 512
     - ``clk``
     - in by 450 ps
     - record k at bits ``256k+255:256k``
   * - ``quad_valid``
     - out
     - 4
     - ``clk``
     - out by 500 ps
     - bit k marks slot k valid
   * - ``quad_ready``
     - in
     - 1
     - ``clk``
     - in by 500 ps
     - the receiver takes the beat at this edge
   * - ``quad_data``
     - out
     - 256
     - ``clk``
     - out by 500 ps
     - slot k at bits ``64k+63:64k``
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - asynchronous
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - in
     - 1 each
     - ``ring_clk``
     - in by 4.0 ns
     - packet flags
   * - ``ring_in_hops``
     - in
     - 4
     - ``ring_clk``
     - in by 4.0 ns
     - hop count
   * - ``ring_in_reg``
     - in
     - 3
     - ``ring_clk``
     - in by 4.0 ns
     - register index
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - in by 4.0 ns
     - packet data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``, ``ring_out_hops``, ``ring_out_reg``,
       ``ring_out_data``
     - out
     - 1, 1, 1, 4, 3, 32
     - ``ring_clk``
     - out by 6.0 ns
     - outgoing packet, registered
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
     - scan enable and clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
     - bypasses both reset synchronizers and nothing else
   * - ``scan_in``
     - in
     - 21
     - ``clk``, bit 20 ``ring_clk``
     - in ``shift``, in by 4.0 ns
     - bit ``2t+j`` is tile t chain j, bits 16 to 19 the core chains, bit 20 the ring chain
   * - ``scan_out``
     - out
     - 21
     - as ``scan_in``
     - in ``shift``, out by 6.0 ns
     - same numbering, tied low until scan insertion

The primitive port and ``ring_clk``, ``ring_rst_n`` and ``ring_in_*`` are on the west edge. The quad port and
``ring_out_*`` are on the east edge. ``clk``, ``rst_n`` and the scan ports are on the south edge.

Primitive port
--------------

A beat transfers at a rising edge of ``clk`` at which ``prim_ready`` is high and ``prim_valid`` is not zero.
Every valid record of the beat is accepted at that edge.

.. list-table::
   :header-rows: 1

   * - ``prim_valid``
     - records accepted
   * - 2'b00
     - none
   * - 2'b01
     - one, from slot 0
   * - 2'b10
     - one, from slot 1
   * - 2'b11
     - two, slot 0 first

A beat of 2'b10 is one record exactly as 2'b01 is, and the record after it goes to the next buffer bank
without a gap. Records are processed in the order in which they are accepted.

``prim_ready`` is registered and never depends on ``prim_valid``. The block sets no rule on ``prim_valid``
and ``prim_data`` between transfers, so a source may change or withdraw a beat that has not transferred.
``prim_ready`` is low while the synchronized core reset is asserted, in each clock that follows a clock with a
commit pending in the core, and while either buffer bank has fewer than three free rows. It may therefore be
low while the buffer still has room.

Quad port
---------

A beat transfers at a rising edge of ``clk`` at which ``quad_ready`` is high and ``quad_valid`` is not zero.
Once ``quad_valid`` is not zero, ``quad_valid`` and ``quad_data`` stay unchanged until the beat transfers. The
only exception is a core reset, which forces ``quad_valid`` to zero while the synchronized reset is asserted.
``quad_ready`` may change at any time and has no effect while ``quad_valid`` is zero. Data of an invalid slot
have no meaning.

The valid slots, taken in beat order and in slot order 0 to 3 within a beat, form exactly the concatenation of
every primitive's quads in input order. Slot positions and empty slots carry no meaning. A beat may have empty
slots between valid ones, and one primitive's quads may span several beats or share a beat with other
primitives. A primitive without quads (a null token) leaves nothing at the port.

Register ring
-------------

A ring packet has the fields valid, write, ack, hops[3:0], reg[2:0] and data[31:0], carried on
``ring_in_*`` and ``ring_out_*``. The station registers every packet once, so a packet sampled at a
``ring_clk`` edge appears on ``ring_out_*`` after that edge. The hop count addresses the station, and a
packet with hops 0 that has not been acknowledged is served here.

.. list-table::
   :header-rows: 1

   * - arriving packet
     - leaving packet
     - effect
   * - valid = 0
     - valid = 0, other fields have no meaning
     - none
   * - valid = 1, ack = 1
     - unchanged
     - none
   * - valid = 1, ack = 0, hops not 0
     - hops decremented
     - none
   * - valid = 1, ack = 0, hops = 0, write = 0
     - data = register value, ack = 1, hops = 15
     - read
   * - valid = 1, ack = 0, hops = 0, write = 1
     - ack = 1, hops = 15, data unchanged
     - register written
   * - valid = 1, ack = 0, hops = 0, write = 1, reg 0 to 2, commit pending
     - ack = 0, hops = 15, data unchanged
     - refused, nothing written

A served or refused packet leaves with hops 15, so no later station of a chain of at most 16 serves it. The
master repeats a refused write after the commit bit reads 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - index
     - bits
     - field
     - access
     - reset
   * - 0
     - 13:0
     - scissor x minimum (shadow)
     - read, write
     - 0
   * - 0
     - 29:16
     - scissor x maximum (shadow)
     - read, write
     - 16383
   * - 1
     - 13:0
     - scissor y minimum (shadow)
     - read, write
     - 0
   * - 1
     - 29:16
     - scissor y maximum (shadow)
     - read, write
     - 16383
   * - 2
     - 7:0
     - lane enable mask (shadow), bit k enables lane k
     - read, write
     - 0xff
   * - 3
     - 0
     - commit
     - write 1 starts, reads 1 while pending
     - 0
   * - 3
     - 1
     - snapshot
     - write 1 starts, reads 1 while pending
     - 0
   * - 3
     - 2
     - contract error (sticky, core)
     - read only
     - 0
   * - 3
     - 3
     - mask error (core)
     - read only
     - 0
   * - 4
     - 31:0
     - primitives accepted, as last captured by a snapshot
     - read only
     - 0
   * - 5
     - 31:0
     - quads sent, as last captured
     - read only
     - 0
   * - 6
     - 31:0
     - primitives culled, as last captured
     - read only
     - 0
   * - 7
     - 31:0
     - east stall cycles, as last captured
     - read only
     - 0

After both resets registers 0 and 1 read 0x3fff0000, register 2 reads 0x000000ff and the others read 0.
Unused bits read 0 and ignore writes. Writes to bits 2 and 3 of register 3 and to registers 4 to 7 are
acknowledged and ignored. Writing 0 to bit 0 or bit 1 does nothing, and writing 1 while that operation is
pending does nothing. A write with both bits set starts both operations.

The scissor bounds are inclusive pixels. Registers 0 to 2 read the shadows, which take effect only at the
next commit. Bits 2 and 3 of register 3 follow the core through a synchronizer and change two to three ring
clocks after the core sets or clears them.

Commit
------

A commit loads the active configuration from the shadows with the block empty.

1. A write of 1 to bit 0 of register 3 with no commit pending raises the commit request at the ring edge that
   serves it. Bit 0 reads 1 from then until step 4 ends.
2. The core sees the request through two ``clk`` flops. While the request is high and the acknowledge low, the
   commit is pending in the core, and ``prim_ready`` is low in each following clock, in a core reset as well. The core waits until the
   block is empty (west input register and buffer, bus register, every lane, merge and output FIFO).
3. In one clock out of core reset the core loads the scissor and mask from the shadows. A zero mask keeps the old mask and sets
   the mask error, and any other mask clears it. The contract error is cleared. The dispatch and merge
   pointers are loaded with the lowest enabled lane of the resulting mask. The acknowledge rises at the same
   edge.
4. The ring side sees the synchronized acknowledge and drops the request. The core sees the request low and
   drops the acknowledge. The ring side sees the acknowledge low, and bit 0 reads 0.

The core raises the acknowledge once for each request: it rises only with a load and falls only after the
core sees the request low, and a core reset leaves it as it is (section Core reset alone). The ring side drops
the request only on an acknowledge seen while the request is high, so each handshake ends on its own
acknowledge, never on one that rose before its request.

Every record accepted before ``prim_ready`` fell is processed with the old configuration, and every record
accepted after the load with the new one. No primitive is in the block at the load.

Snapshot
--------

A snapshot copies the counters without stopping traffic.

1. A write of 1 to bit 1 of register 3 with no snapshot pending raises the snapshot request.
2. The core, when not in reset, sees the synchronized request and in one clock copies the four counters, as
   they stand before that edge, into the snapshot register and raises the acknowledge.
3. In the ring clock in which the ring side first sees the synchronized acknowledge, it copies the snapshot
   register into registers 4 to 7 and drops the request. All four change at one ring edge, and a read served
   at that edge returns the old values.
4. The core drops the acknowledge when it sees the request low, and bit 1 reads 0 once the ring side sees the
   acknowledge low.

The snapshot acknowledge, like the commit's, rises once for each request (section Snapshot during a core
reset).

Counters
--------

The counters are 32 bits wide, wrap, and are cleared by the core reset.

.. list-table::
   :header-rows: 1

   * - counter
     - register
     - counts
     - per clock
   * - primitives accepted
     - 4
     - records accepted at the west port
     - 0 to 2
   * - quads sent
     - 5
     - quad records transferred at the east port
     - 0 to 4
   * - primitives culled
     - 6
     - null tokens popped by the merge
     - 0 to 4
   * - east stall cycles
     - 7
     - clocks with ``quad_valid`` not zero and ``quad_ready`` low
     - 0 or 1

A snapshot taken in traffic counts records accepted whose quads have not yet left, so only a drained block
gives matching counts.

Lane tile
=========

Tile ports
----------

Every tile port is timed on ``clk``. The tile has no registers that the ring or the ports can address.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - tile clock, gated inside the tile
   * - ``rst_n``
     - in
     - 1
     - in by 600 ps
     - synchronized core reset, active low, registered once at the tile boundary
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 0 in ``func`` (in by 300 ps), 1 in ``shift``
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - in ``shift``, in by 4.0 ns and out by 6.0 ns
     - chains 0 and 1, outputs tied low until scan insertion
   * - ``bus_data``
     - in
     - 512
     - in by 600 ps
     - the two records of the bus register, record k at bits ``256k+255:256k``
   * - ``bus_take``
     - in
     - 2
     - in by 600 ps
     - bit k: this lane takes record k in this clock, at most one bit set
   * - ``bus_credit``
     - out
     - 1
     - out by 300 ps
     - registered pulse, one per entry that leaves the input queue
   * - ``cfg_scissor_x_min``, ``cfg_scissor_x_max``, ``cfg_scissor_y_min``, ``cfg_scissor_y_max``
     - in
     - 14 each
     - in by 600 ps
     - active scissor
   * - ``cfg_lane_enable``
     - in
     - 1
     - in by 600 ps
     - enables the tile clock, registered once at the tile boundary
   * - ``cfg_contract_error``
     - out
     - 1
     - out by 300 ps
     - registered one-clock pulse per out-of-contract primitive
   * - ``head_valid``, ``head_end``, ``head_null``
     - out
     - 4 each
     - out by 150 ps
     - live flags of the four oldest visible entries, index 0 oldest
   * - ``head_data``
     - out
     - 256
     - out by 200 ps
     - entry i at bits ``64i+63:64i``, the entries that the flags showed in the previous clock
   * - ``head_pop``
     - in
     - 5
     - in by 700 ps
     - one-hot pop count, bit n pops n entries

Bus and credits
---------------

The record sits in the bus register during the clock in which its take bit is set, and the lane stores it in
its input queue at the end of that clock. The top sets a take bit only while it holds a credit for the lane,
and it holds two credits per lane after reset. ``bus_credit`` is high for one clock after each edge at which
an entry leaves the input queue, so the top's credit count never exceeds two.

Heads and pops
--------------

``head_valid[i]`` is set only when entries 0 to i-1 are valid. A null token shows valid, end and null set,
and its data have no meaning. The newest entry of an open primitive is not shown until the next block pushes
quads or the primitive ends, and in the second case it is shown with end set. The flags and the data leave
from registered copies, with nothing but the port buffer after the flop.

Exactly one bit of ``head_pop`` is set in every clock (bit 0 when nothing is popped). The top computes it
from the flags of the same clock and never pops more entries than are valid. The pop takes effect at the end
of the clock. In the next clock ``head_data`` entry i carries the data of the entry that the flags showed at
index i, whether it was popped or not.

Configuration
-------------

``cfg_*`` change only at a commit load, with every lane empty, and at a core reset. The tile registers
``cfg_lane_enable`` once on the free-running clock before it reaches the gate at the root of the tile clock,
so the tile clock stops or starts one clock after the port changes. The gate also opens while the tile's own
reset is asserted.

``scan_en`` and ``test_mode`` are static in ``func``. Sign-off holds them at 0 by case analysis, and the
flow's functional constraints give them until 300 ps, so that the scan-enable tree has most of the clock.

Tile reset
----------

The tile registers ``rst_n`` once, so its logic enters and leaves reset one clock after the top's. In reset
``bus_credit``, ``head_valid`` and ``cfg_contract_error`` are low. The top asserts no take while the tile is
in reset. Its first take after a reset comes at least four clocks after the tile has left reset, because a
record needs the west input register and the buffer first.

Special cases
=============

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - place
     - outcome
   * - write and read of one row
     - input buffer SRAM
     - never in one clock. A row is read at the earliest one clock after its write, and it is written again
       only after its record has been read.
   * - two records in one beat
     - west port
     - slot 0 is older. Both are accepted at one edge.
   * - ``prim_valid`` = 2'b10
     - west port
     - one record from slot 1, counted once
   * - commit request with records in flight
     - core
     - the commit waits until the block is empty, and records keep their order across it
   * - commit while the east port is stalled
     - core
     - the commit waits for ``quad_ready``. No beat is dropped to make room.
   * - ring write to index 0 to 2 while a commit is pending
     - station
     - refused (ack 0, hops 15, shadow unchanged)
   * - write of 1 to a pending commit or snapshot bit
     - station
     - no effect
   * - commit and snapshot pending together
     - station and core
     - independent, both complete
   * - read of registers 4 to 7 at the edge of the snapshot copy
     - station
     - the old values
   * - contract error pulse in the clock of a commit load
     - core
     - cannot occur, because the block is empty. The error would stay set.
   * - counter events in the clock of a snapshot copy
     - core
     - the copy holds the counts before that clock's events
   * - several lanes end primitives in one clock
     - merge
     - up to four end per clock, in round-robin order
   * - a null token and quads in one clock
     - merge
     - the null token takes no slot

Configuration cases
-------------------

A commit of lane mask zero keeps the old mask, sets the mask error (register 3 bit 3) and still loads the
scissor, clears the contract error and acknowledges. Traffic continues on the old lanes. The next commit of a
mask that is not zero clears the mask error.

With one lane enabled, dispatch and the merge serve that lane alone. The block then takes 0.5 primitives per
clock on lanes 0 to 3 and 0.4 on lanes 4 to 7, because two credits cover a round trip of four or five clocks.
It takes no more than that, and while records wait at the west port, the east port is ready and each
primitive is one block, no fewer.

A scissor whose minimum exceeds its maximum on either axis makes every primitive's clipped box empty, so
every primitive yields a null token and is counted as culled.

Primitive cases
---------------

An out-of-contract primitive (a box of more than four quads on either axis) yields no quads. It is counted as
culled and sets the contract error (register 3 bit 2), which stays set until the next commit or core reset.
The test comes before zero area and the scissor, and the following primitives keep their order.

A primitive of zero area, or one whose clipped box is empty on either axis, yields no quads and is counted as
culled without an error. So is a primitive whose tested pixels are all uncovered.

Core reset alone
----------------

The synchronized core reset asserts after the ``clk`` edge that follows the first edge to sample ``rst_n`` low.
From then on
``prim_ready`` and ``quad_valid`` are low, so no transfer completes while the logic behind either port is in
reset. Beats that transferred before then are lost with the rest of the block's content. A primitive may have
sent some of its quads, and the rest are not sent.

During the reset the core side clears everything except the snapshot register, the commit and snapshot
acknowledges and the synchronizers of the two requests. The active configuration returns to the whole surface
and mask 0xff, whatever the shadows hold. The ring side
keeps serving packets, registers 0 to 2 keep the shadows, and register 3 bits 2 and 3 read 0 within three
ring clocks.

A commit that the core loaded before the reset is not repeated. Its acknowledge stays high through the reset
and falls when the core sees the request low, so the handshake ends as it would without the reset, and the
active configuration stays at its reset value until the next commit. A commit that is pending in the core at
the reset, or whose request arrives during it, stays pending, and the core loads it in the first clock after
the release, when the block is empty. A repeated load would need a second acknowledge for the same request,
which the ring side could not tell from the first when the reset falls between its samples of the
acknowledge, and which could end the next request early.

The synchronized reset lasts at least four clocks. A pulse on ``rst_n`` that fewer than four ``clk`` edges
sample low, down to a single edge, holds the synchronized reset for exactly four clocks. The tiles
register the reset once more, so without the stretch a one-clock reset would clear the dispatch and merge
pointers a clock before the tiles' queues, and the merge would take a stale head from lane 0. A pulse that
no ``clk`` edge samples low is ignored.

The synchronized reset releases after the second ``clk`` edge that samples ``rst_n`` high, or four clocks
after it asserted, whichever is later. ``prim_ready``
rises one clock later, so a beat offered in the first clock after the release is accepted at the end of the
second. ``quad_valid`` stays low until the first quad arrives. With a commit pending in the core, ``prim_ready``
rises one clock later still, after the load, so a beat offered in the first clock after the release is
accepted at the end of the third, and every record is processed with the loaded configuration.

Ring reset alone
----------------

The synchronized ring reset asserts after the ``ring_clk`` edge that follows the first edge to sample
``ring_rst_n`` low, and it lasts at least four ring clocks, like the core reset. In its
first cycle the commit and snapshot requests drop and registers 4 to 7 clear. One ring clock later the
shadows return to their reset values. ``ring_out_valid`` is 0 in every ring clock after an edge at which the
synchronized reset was asserted, so packets sampled in that time are dropped.

.. list-table::
   :header-rows: 1

   * - ``ring_clk`` edge
     - packet sampled at that edge
   * - first and second after ``ring_rst_n`` falls
     - served
   * - third after the fall, up to the second after ``ring_rst_n`` rises or the sixth after the fall, whichever
       is later
     - dropped
   * - every later edge
     - served

Traffic on ``clk`` continues. A commit pending in the core is withdrawn. If the core had not loaded, it does
not load and ``prim_ready`` returns. If the load happened before the core saw the request fall, it loaded
whole shadows, because the shadows change only one ring clock after the request falls. A pending snapshot is
withdrawn and captures nothing. Because the synchronized ring reset lasts at least four ring clocks and
``clk`` runs at least four times as fast as ``ring_clk``, the core has dropped both acknowledges before the
ring side leaves reset.

The synchronized ring reset releases after the second ``ring_clk`` edge that samples ``ring_rst_n`` high, or
four ring clocks after it asserted, whichever is later. Register 3 bits 2 and 3 show the core's error bits
again two ring clocks after the release.

Snapshot during a core reset
----------------------------

The core reset leaves the snapshot register and its acknowledge alone, and the core makes no snapshot copy
while it is in reset. If the acknowledge rose before the reset, the ring side captures the values copied
before it. If the request is still unanswered, the core answers it after the reset, with the counts made
since the reset ended. The acknowledge follows the request down during the reset. The ring side therefore
reads a whole set of values from before the reset or a whole set from after it, never a mix.
