============================
Kilcullen-RAST specification
============================

The design
==========

Kilcullen-RAST rasterizes small primitives for one raster engine of a desktop GPU. Upstream setup sends it
every primitive whose bounding box spans at most 4x4 quads, and a primitive outside that contract is flagged
and culled. The block tests the primitive's pixel centres against its three edges and the scissor rectangle,
interpolates depth at each quad, and sends the non-empty quads downstream in primitive order.

The block is hardened in ASAP7 at 1.0 GHz as the top level ``rast_top``. It holds eight instances of the
lane tile ``rast_lane`` and eight ``fakeregfile_128x64`` two-port SRAMs, which form the input buffer.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - size
   * - top
     - ``rast_top``
     - 1
     - 18,000 cells and eight SRAMs (planning figure)
   * - tile
     - ``rast_lane``
     - 8
     - 46,920 cells (first synthesis)

The west port takes two 256-bit primitive records per clock and the east port sends up to four 64-bit quad
records per clock. The block sustains two primitives per clock while they average two quads or fewer, and
four quads per clock otherwise. Each lane tests one block of 2x2 quads (16 pixels) per clock, which is the
default of the tile parameter ``PIXELS_PER_CLOCK``. In an idle block the first quad of a primitive leaves the
east port at most 17 clocks after its input handshake, against the limit of 18 on which the downstream depth
cache reserves its lookup. A register ring on its own 100 MHz clock carries the scissor rectangle, the
lane-enable mask, two status bits and four event counters.

The ports, handshakes and registers are specified in *Kilcullen-RAST interface*. The Python model
``model/rast_model.py`` is the executable form of the arithmetic in the section Records.

Data flow
=========

A primitive record is captured by the west input register and written into the input buffer, which holds
256 records in two banks of four SRAMs. Records are read back in order, two per clock when two are buffered,
into the read register. Dispatch assigns them to the enabled lanes in round-robin order and loads them with
their take strobes into the bus register, which drives all eight tiles.

In the tile, a two-entry input queue holds records until setup takes them. Setup computes the bounding box,
the contract test, the scissor clip, the edge-function origins and the depth at the clipped box's origin in
three stages. The block test then steps through one to four blocks in raster order, one per clock. It
evaluates 48 edge conditions per block, interpolates depth, and in its second stage pushes the non-empty
quads into the eight-entry quad queue. The tile shows the flags of its four oldest queue entries live and
their data one clock later.

The ordered merge in the centre column follows the lanes in the same round-robin order as dispatch. It
chooses up to four quads per clock for the output slots and registers the choice. In the next clock it
selects the chosen entries' data into its output register. The output FIFO at the east edge holds five beats,
and its head register drives the east port.

Order
-----

Dispatch gives each record to the next enabled lane in index order, starting after reset and after every
commit at the lowest enabled lane. A lane without a credit is never skipped. Dispatch waits for it instead,
because the merge visits the lanes in the same order and takes exactly one primitive per visit. Two records
go out in one clock when the next two lanes in order both have a credit. A lane never takes two records in
one clock, so with one lane enabled dispatch sends one record per clock at most.

Latency
-------

Latency is counted in rising edges of ``clk``. Edge 0 is the edge at which ``prim_valid`` and ``prim_ready``
are sampled high, and the west input register captures the record at that edge. Each clock in the table is
one register stage, so the output FIFO's head register is loaded at edge 13 and ``quad_valid`` is high after
it. With ``quad_ready`` high the first quad transfers at edge 14.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - clocks
     - loaded at edge
   * - west input register
     - ``rast_input``
     - 1
     - 0
   * - buffer write
     - ``rast_input``, SRAMs
     - 1
     - 1
   * - buffer read (macro output)
     - SRAMs
     - 1
     - 2
   * - read register
     - ``rast_input``
     - 1
     - 3
   * - lane choice into the bus register
     - ``rast_dispatch``
     - 1
     - 4
   * - lane input queue
     - ``rast_lane_input``
     - 1
     - 5
   * - setup
     - ``rast_setup``
     - 3
     - 6 to 8
   * - block test and depth (the second stage pushes the queue)
     - ``rast_block_test``, ``rast_depth``
     - 2
     - 9 and 10
   * - merge choice register
     - ``rast_merge``
     - 1
     - 11
   * - merge output register
     - ``rast_merge``
     - 1
     - 12
   * - output FIFO head (port register)
     - ``rast_output``
     - 1
     - 13
   * - total
     -
     - 14
     -

The testbench figure ``bench_latency_cycles`` is the edge at which the first quad transfers with
``quad_ready`` high, less the edge of the input handshake. It is 14 when the first quad is visible at once.
The lane holds back the newest entry of an open primitive until the next block pushes quads or the primitive
ends, so that the end flag lands on the real last quad. A first quad in the first block followed by three
empty blocks is therefore shown three clocks later, and the worst case is 17 against the limit of 18. At
8 pixels per clock the hold-back reaches seven clocks and the worst case becomes 21, which is why 16 pixels
per clock is the default (section Tile outline). If placed timing shows that the bus cannot reach the far tiles
in one clock, a register in the centre column is added and the worst case becomes 18.

The bound applies to a primitive's first quad. A null token leaves nothing at the east port, so it has no
latency bound.

Credit loops
------------

Dispatch holds two credits for each lane's two-entry input queue. A credit comes back when the record leaves
the queue, and it is registered where it arrives. The credits of lanes 4 to 7 pass one more register in the
centre column. The table gives the loop for a record that goes straight through.

.. list-table::
   :header-rows: 1

   * - edge
     - lanes 0 to 3
     - lanes 4 to 7
   * - D
     - the bus register loads the record and its take strobe, and a credit is spent
     - the same
   * - D+1
     - the lane input queue holds the record
     - the same
   * - D+2
     - setup takes the record, and ``bus_credit`` is registered high
     - the same
   * - D+3
     - the credit is registered at dispatch
     - the credit is registered in the centre column
   * - D+4
     - a new take can spend the credit
     - the credit is registered at dispatch
   * - D+5
     -
     - a new take can spend the credit

The round trip is four clocks for lanes 0 to 3 and five for lanes 4 to 7. Two credits then allow a lane
0.5 or 0.4 records per clock. Two primitives per clock need 0.25 per lane, a margin of 1.6 on the east lanes.
With one lane enabled the block takes 0.5 primitives per clock on lanes 0 to 3 and 0.4 on lanes 4 to 7.

The output FIFO returns a credit to the merge for each beat that leaves the port. The credit is registered
at the FIFO, and the merge's credit counter registers it again.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - M
     - the merge registers a choice that fills a beat and spends a credit
   * - M+1
     - the merge output register holds the beat
   * - M+2
     - the beat enters the FIFO, and in an empty FIFO it is the port register
   * - M+3
     - the beat transfers with ``quad_ready`` high, and the FIFO registers the credit
   * - M+4
     - the merge's credit counter takes the credit
   * - M+5
     - a new choice can spend it

The round trip is five clocks, so five beats (the port register and four behind it) sustain one beat per
clock. The merge starts with five credits.

The west port has no credit loop. ``prim_ready`` is registered, so the buffer's room test counts every record
that can still arrive after it falls. Each bank can take one record per clock from the west input register
and one from each of the two beats that the port may still accept. ``prim_ready`` is therefore high only
while both banks have at least three free rows, and a beat accepted with ``prim_ready`` high always finds
room.

Throughput
----------

Two primitives per clock is 0.25 primitives per lane per clock, within the credit loops above. The block
test takes one block per clock, so a lane handles primitives of ``b`` blocks at ``1/b`` per clock. A
primitive whose clipped box spans at most two quads on each axis is one block. A primitive whose box spans
three or four quads on both axes is four blocks and holds a lane to exactly 0.25 per clock, so a stream of
such primitives meets two per clock with no margin. The merge fills four slots and ends up to four
primitives per clock, which two primitives of two quads fill exactly. A fully covered 4x4-quad primitive
gives its lane four quads per clock. The merge takes them in one visit per clock, and the push rule lets the
queue take a block in the clock in which it is popped, so such a stream leaves at four quads per clock.

Records
=======

Coordinates are integers in units of 1/256 pixel (``X = 256 * x``). Pixel ``(px, py)`` has its centre at
``PX = 256 * px + 128``, ``PY = 256 * py + 128``. Screen y grows downward. The surface holds pixels 0 to 16383
on each axis.

Primitive record
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 23:0
     - x0
     - signed 16.8, two's complement (value = integer / 256 pixels)
   * - 47:24
     - y0
     - signed 16.8
   * - 71:48
     - x1
     - signed 16.8
   * - 95:72
     - y1
     - signed 16.8
   * - 119:96
     - x2
     - signed 16.8
   * - 143:120
     - y2
     - signed 16.8
   * - 175:144
     - A
     - signed 8.24 (value = integer / 2^24)
   * - 207:176
     - B
     - signed 8.24
   * - 239:208
     - C
     - signed 8.24
   * - 255:240
     - id
     - unsigned 16

Depth is ``z = A * x + B * y + C`` with ``x`` and ``y`` in pixels at a pixel centre.

Quad record
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - qx
     - pixel x / 2
   * - 25:13
     - qy
     - pixel y / 2
   * - 29:26
     - mask
     - bit 0 pixel (2qx, 2qy), bit 1 (2qx+1, 2qy), bit 2 (2qx, 2qy+1), bit 3 (2qx+1, 2qy+1)
   * - 53:30
     - depth
     - z in units of 2^-24, unsigned (code d stands for d / 2^24), so upstream setup scales the plane for its
       depth buffer
   * - 62:54
     - id
     - id[8:0] of the primitive
   * - 63
     - end
     - set on the primitive's last quad

Rasterization
-------------

Every step is exact integer arithmetic, and ``>>>`` is an arithmetic shift (floor division by a power of two).

1. Winding. The area is computed as below. If it is negative, vertices 1 and 2 are swapped for every later
   step. A primitive of zero area has no coverage.

   ::

      area = (X1 - X0) * (Y2 - Y0) - (Y1 - Y0) * (X2 - X0)

2. Box. The unclipped box of pixel centres is computed as below, and ``by0``, ``by1`` likewise from Y.
   ``bx0`` is the smallest pixel whose centre is at or right of the leftmost vertex, and ``bx1`` the largest
   whose centre is at or left of the rightmost one.

   ::

      bx0 = (min(X0, X1, X2) + 127) >>> 8
      bx1 = (max(X0, X1, X2) - 128) >>> 8

3. Contract. With ``span_x = (bx1 >>> 1) - (bx0 >>> 1) + 1`` and ``span_y`` likewise, a primitive with
   ``span_x > 4`` or ``span_y > 4`` is out of contract. It yields one null token, counts as culled and sets
   the sticky contract error. This test comes before every other outcome, zero area included.

4. Clip. The box is clipped to the active scissor (inclusive pixels). If ``cx0 > cx1`` or ``cy0 > cy1``, or
   the area is zero, the primitive yields one null token and no block is tested.

   ::

      cx0 = max(bx0, x_min)    cx1 = min(bx1, x_max)
      cy0 = max(by0, y_min)    cy1 = min(by1, y_max)

5. Blocks. With ``qx0 = cx0 >> 1``, ``qx1 = cx1 >> 1`` and likewise in y, blocks have their upper-left quad
   at ``(qx0 + 2i, qy0 + 2j)``. ``i`` takes the value 1 only if ``qx1 >= qx0 + 2``, and ``j`` likewise. Blocks
   go in raster order (``j`` outer, ``i`` inner). Within a block the quads go ``(bx, by)``, ``(bx+1, by)``,
   ``(bx, by+1)``, ``(bx+1, by+1)``, and a quad with ``qx > qx1`` or ``qy > qy1`` is never emitted.

6. Coverage. A pixel is covered when it is inside all three edges and inside the clipped box. Edge k runs
   from ``va`` to ``vb`` for the pairs (v0, v1), (v1, v2), (v2, v0), after the winding swap. A pixel is
   inside an edge when ``E > 0``, or when ``E == 0`` and the edge is top-left. An edge is top-left when
   ``YB - YA < 0``, or when ``YB - YA == 0`` and ``XB - XA > 0``.

   ::

      E(P) = (XB - XA) * (PY - YA) - (YB - YA) * (PX - XA)

7. Depth. At each emitted quad's upper-left pixel (``px = 2 * qx``, ``py = 2 * qy``) the exact value ``Z``,
   in units of 2^-25, is rounded to nearest with ties up and clamped to the 24-bit code range.

   ::

      Z     = A * (2 * px + 1) + B * (2 * py + 1) + 2 * C
      depth = clamp((Z + 1) >>> 1, 0, 2^24 - 1)

8. Output. The non-empty quads (mask not zero) leave in block order and then quad order, each with id[8:0],
   and the last one has ``end`` set. A primitive without a non-empty quad yields one null token (valid, end
   and null set), which never leaves the block. The culled count is the number of primitives that yielded a
   null token.

Widths
------

The 4x4-quad contract bounds every value that reaches an unmasked pixel. The leftmost vertex lies right of the centre
of pixel ``bx0 - 1``, so ``min(X) >= 256 * bx0 - 127``. Likewise ``max(X) <= 256 * bx1 + 383``. A span of four
quads allows ``bx1 - bx0 <= 7`` (an even ``bx0``), so the vertex spread on an axis is at most
``7 * 256 + 510 = 2302`` units, just under 9 pixels. For example, vertices at x = 1.50390625 and
x = 10.49609375 give ``bx0 = 2`` and ``bx1 = 9`` and are within the contract. Every unmasked pixel centre lies
in ``[256 * bx0 + 128, 256 * bx1 + 128]``, so its offset from any vertex is at most ``7 * 256 + 255 = 2047``.

.. list-table::
   :header-rows: 1

   * - quantity
     - largest magnitude within the contract
     - signed bits
   * - vertex coordinate
     - 2^23
     - 24
   * - box bounds ``bx0``, ``bx1``, ``by0``, ``by1``
     - 2^15
     - 17
   * - vertex difference ``XB - XA``
     - 2302
     - 13
   * - centre offset ``PX - XA``
     - 2047
     - 12
   * - one product of ``E``
     - 2302 * 2047 = 4,712,194
     - 24
   * - edge value ``E``
     - 9,424,388
     - 25, carried in 28
   * - step of ``E`` per pixel (256 times a difference)
     - 589,312
     - 21
   * - area (sign and zero only)
     - 2 * 2302^2 = 10,598,408
     - 25
   * - ``Z``
     - 2^47
     - 48

Edge values are carried in 28 bits, three bits above the 25 that the bound needs. The block test evaluates a
whole block, so pixels outside the clipped box (one column or row before ``cx0`` or ``cy0``, and those beyond
``cx1`` or ``cy1``) are evaluated too. Their results are masked, and their values may wrap, because
two's-complement addition gives the exact value modulo 2^28 at every unmasked pixel. For an out-of-contract
primitive the narrowed differences are wrong, which does no harm because such a primitive yields a null token
without a block test.

Depth arithmetic
----------------

``A`` and ``B`` are 32-bit signed values, and ``2 * px + 1`` is at most 32,765 at a quad's upper-left pixel,
so each product fits 47 signed bits. ``Z`` lies between ``-2^47`` and ``2^47 - 2^16`` and fits 48 signed bits
exactly. Setup computes ``Z`` at the clipped box's origin quad (``px = 2 * qx0``, ``py = 2 * qy0``) with two
multiplies. The block test steps it by ``4 * A`` per quad in x and ``4 * B`` per quad in y, at most three steps
on each axis. The step is exact in 48 bits, and the values of quads that are not emitted may wrap.

Rounding and clamping work on ``W = Z + 1`` (48 bits), whose bits 47 to 1 are ``(Z + 1) >>> 1``.

.. list-table::
   :header-rows: 1

   * - condition
     - depth
   * - ``W[47]`` set (negative)
     - 0
   * - ``W[47]`` clear and any of ``W[46:25]`` set
     - ``2^24 - 1``
   * - ``W[47:25]`` all clear
     - ``W[24:1]``

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - place
     - contents
   * - ``rast_top``
     - top
     - ports, reset synchronizers, tiles, SRAMs and the units below
   * - ``rast_input``
     - top, west
     - west input register, ``prim_ready``, buffer pointers, read register
   * - ``rast_sram_2p``
     - top, west
     - wrapper of one ``fakeregfile_128x64``, both clock pins on ``clk``
   * - ``rast_dispatch``
     - top, west
     - lane choice, credit counters, bus register
   * - ``rast_merge``
     - top, centre column
     - merge pointer, choice register, output register, output credits
   * - ``rast_output``
     - top, east
     - output FIFO and port register
   * - ``rast_ring``
     - top, channel between tile columns 0 and 1
     - ring station, shadow registers, commit and snapshot handshakes, active configuration, status bits
   * - ``rast_counters``
     - top, channel between tile columns 0 and 1
     - event counters and snapshot register
   * - ``rast_sync``
     - top
     - two-flop synchronizer of a level
   * - ``rast_reset_sync``
     - top
     - two-flop reset synchronizer with a four-clock minimum width, bypassed by ``test_mode``
   * - ``rast_lane``
     - tile
     - one lane
   * - ``rast_lane_input``
     - tile
     - two-entry input queue and ``bus_credit``
   * - ``rast_setup``
     - tile
     - box, contract test, clip, edge and depth origins (three stages)
   * - ``rast_block_test``
     - tile
     - block stepping, 48 edge tests, column and row masks (two stages)
   * - ``rast_depth``
     - tile
     - depth stepping, rounding and clamp
   * - ``rast_quad_queue``
     - tile
     - holding register, eight-entry quad queue in twelve data slots, head flag and head data copies
   * - ``rast_clock_gate``
     - tile
     - wrapper of ``ICGx1_ASAP7_75t_R`` (pins CLK, ENA, SE, GCLK), one at the tile's root and one per queue
       data slot

Input buffer
------------

Record n (counted from reset) goes to bank ``n mod 2`` at row ``(n / 2) mod 128``. A bank is four macros side
by side, and macro m holds bits ``64m+63:64m`` of the record. A beat of one record is stored without a gap,
and two records are read per clock whenever both banks hold one. A row is read at the earliest one clock
after its write. The write address of a bank equals its read address only when the bank is empty (no read is
issued) or full (no write can arrive), so a row is never written and read in one clock.

Lane
----

Setup computes the box at full width, applies the contract test and clips the box to the scissor. The edge
tests of a block use per-pixel offsets prepared in setup, so each is one addition and a sign test. Each
pixel's result is ANDed with a column mask and a row mask made from the clipped box, so the scissor holds per
pixel and not only per quad.

The quad queue holds eight 64-bit entries with valid, end and null flags. A block's quads enter the queue
when ``8 - occupancy + pops`` (the room left after this clock's pops) is at least the number of entries the
block needs. Otherwise the block waits in the queue's holding register and the block test stalls. A null
token takes one entry.

The data are stored in a circular buffer of twelve slots for the eight logical entries. The four slots at the
write pointer are therefore always free, and a held block is written there without waiting for this clock's
pops. Only the read and write pointers, the occupancy and the flags depend on the pop, and no slot's write
enable does. Each slot has its own clock gate, enabled when a block is written into it. The flags are kept
by distance from the oldest entry, so a pop shifts them and moves the read pointer.

The tile shows the flags of the four oldest visible entries (index 0 oldest). Entry i is visible only when
entries 0 to i-1 are. The newest entry of an open primitive is held back until the next block pushes quads
or the primitive ends, and in the second case it is shown with ``end`` set. The head flags come from
registered copies of the first four flags, and in the following clock ``head_data`` carries the data of the
entries that the flags showed, from a registered copy. Both copies are stored inverted, so that the flop's
inverted output drives the port through the port buffer alone.

Merge
-----

The merge pointer names the lane that holds the oldest open primitive. Each clock the merge takes from that
lane the visible entries up to and including the first end flag, at most as many quads as free slots remain.
If it reached an end flag, it moves on to the next enabled lane and continues there. A null token ends its
primitive without using a slot. The merge fills at most four slots, ends at most four primitives and visits a
lane at most once per clock, and it fills a beat only while it holds an output credit. It sends each lane a
one-hot pop count in the same clock. Only the flags enter this choice, and the choice with the pointer update
forms one loop from the tiles' queue registers through the top and back into the queue pointers (see
Timing). The choice (lane and entry for each slot) is registered, and in the next clock it selects the
tiles' ``head_data`` into the merge output register, so the data path is outside the loop.

The pointer moves by up to four enabled lanes per clock, so the merge needs the lanes one to seven enabled
steps after the pointer. These come from registered step tables of one, two and four enabled lanes, which
follow the lane mask and change only at a commit load or a core reset. Each lane in that order is then at
most three table steps from registers.

Register ring and configuration
-------------------------------

The station serves ring packets, holds the shadow registers and the counter read registers on ``ring_clk``,
and runs the commit and snapshot handshakes with the core. The core side holds the active configuration
(scissor and lane mask), the contract and mask errors and the counters. A commit loads the active
configuration from the shadows only with the block empty, which means the west input register and the
buffer, the bus register, every lane, the merge and the output FIFO. The station's rules and the register
map are in *Kilcullen-RAST interface*.

Timing
======

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - drives
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - every core register, the SRAM clock pins, the tile clock pins
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the ring station, the shadows and the ring side of the crossings

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift with both clocks at 100 MHz

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5% on-chip variation early and
late on cells and nets. Clock uncertainty is 30 ps for setup and 10 ps for hold. Power and static IR drop are
taken at the typical corner (0.70 V, 25 C).

``clk`` enters on the south edge in the middle of the centre column, and its tree is rooted there. The tile
clock pins face the centre column. Each tile gates its own clock with one ``rast_clock_gate`` at the root of
its tree. This gate is clocked about 300 ps ahead of the registers, so ``cfg_lane_enable`` is registered once
at the tile boundary on the free-running clock and the gate is enabled by that register or by the tile's own
reset. The twelve data slots of the quad queue have one gate each below it. Every gate takes ``scan_en`` as
its test enable. A disabled lane still sees a core reset, because the reset restores the mask to 0xff.
``ring_clk`` enters on the west edge and is routed to the station in the channel between tile columns 0 and 1.

The SRAM clock pins are taken off the net before the tree is built, because the tree builder would give them a
macro tree of their own clocked well ahead of the registers. A register that the tree hangs on an inner net
gets a leaf buffer of its own. Every tree wire longer than 60 um gets repeaters first: the tree builder left
fifth-level nets of 100 to 260 um whose loads saw up to 255 ps of slew, and routing made that stage 40 ps slower
than its estimate. The tree is then balanced at the slow corner with placement parasitics, before timing
repair:

- Leaves clocked after the 98th percentile of the rest take their driver's input from one level higher in the
  tree where that brings them nearer to it.
- The tree builder sets its branch points by geometry, while the registers sit in the narrow fences and
  channels, so a last-level buffer can drive leaves up to 190 um away, and the long-net repair adds a stage on
  some of those nets. Leaves whose registers are clocked more than 30 ps before the latest (98th percentile)
  get one more buffer of their driver's size at their driver, in two timed rounds.
- Each tile gets a buffer beside its clock pin, then BUFx8 delay stages (about 24 ps each) until its pin
  arrival is within 17 ps of the registers' mean arrival less the tile's own insertion delay from its slow
  timing view. A tile that had a stage taken off again is left as it is. The
  tile's registers are then clocked with the top's, which the bus and head paths between them need.
- Each SRAM gets a buffer beside its clock pins, fed by a branch buffer at the driver of a tree net. The net
  is chosen among the five above the nearest leaf by timing each in place, for an arrival 30 ps ahead of the
  mean of the 50 nearest registers, which leaves the write pins' hold to the tree rather than to hold buffers.
- The port registers (those that start or end a path at ``prim_*``, ``quad_*`` and the ready ports) are
  balanced against their own mean, which is what the port skew limit measures. A leaf whose port registers
  lie more than 25 ps after it takes its driver's input from one level higher, and a leaf more than 25 ps
  before it gets one more stage, in three timed rounds. Routing moved the east output registers about 20 ps
  later in run top-11, which the 25 ps leave room for.

The tree is routed without non-default rules, because the incremental route after repair stopped on the
double-spaced root ``clk_regs`` with a heap underflow (GRT-0183, run top-5).

Repair before routing estimates wires with layer values scaled to the top's own extraction: 1.11 to 1.29 times
the platform's capacitance on M2 to M7 and 1.07 to 1.15 times its resistance on M5 to M7. The top's long nets
run on M6 and M7 beside neighbours for most of their length, and with the platform's values routing cost 78 ps
of setup on the bus in run top-11.

Port budgets count from the mean clock arrival at the registers. The budgets of every top and tile port are
in *Kilcullen-RAST interface*. Flat timing of the whole top confirms the tile budgets.

Merge loop
----------

The merge choice and pointer update form a one-cycle loop that crosses the tile boundary twice. Its budget is
split as follows.

.. list-table::
   :header-rows: 1

   * - part of the loop
     - budget (ps)
   * - tile, clock to the flag pins from the inverted head flag copies
     - 150
   * - top, wires both ways and the choice logic
     - 550
   * - tile, one-hot pop pin to the queue pointers, occupancy and flags, with setup and uncertainty
     - 300
   * - total
     - 1000

Lanes 2 to 5 abut the centre column, and the flag pins of lanes 0, 1, 6 and 7 lie about 115 um (a tile and
a channel) from it. The loop's cells may be SLVT on both levels, about a thousand cells per tile. The pop
reaches no clock-gate enable, because the slot gates are clocked about 170 ps ahead of the flops.

The data path is outside the loop. Head data leave the tile within 200 ps and have 800 ps to the merge
output register. A budget of 100 ps would leave 70 ps after the uncertainty, which cannot hold a flop's
clock-to-output and the port buffer that sign-off requires, while the top's data select has most of a clock
either way.

The other tile budgets follow from the same floorplan. The bus register sits in the west region and the
farthest bus pins (lanes 6 and 7) are up to about 500 um away, so the bus gets 600 ps in the top with
repeaters on M6 and 400 ps in the tile for the take multiplexer into the input queue. A credit leaves the
tile within 300 ps and is registered where it arrives, so it has 700 ps of wire.

Resets
------

Each raw reset enters a two-flop synchronizer (``rast_reset_sync``) in its own clock domain. The
synchronized reset asserts after the second edge that samples the pin low and releases after the second edge
that samples it high, but never less than four clocks after it asserted. The tiles see the core reset a clock
later than dispatch and merge, and a one-clock reset would let the merge take a stale head from lane 0 before
the tiles cleared, so a shorter pulse is stretched to four clocks. ``test_mode`` bypasses both synchronizers, so the reset comes straight from the pin, and
changes nothing else. Every register has a synchronous reset or none (data registers need none), because no
ASAP7 scan flop has an asynchronous reset. The tile registers the synchronized core reset once at its
boundary, so tile logic enters and leaves reset one clock after the top's.

A reset pulse takes effect once an edge of its own clock samples the pin low. Its synchronized reset then lasts
at least four clocks of that domain, however short the pulse.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - core (``rst_n``)
     - input buffer, dispatch and credits, every lane, merge, output FIFO, counters, active configuration
       (whole surface, mask 0xff), contract and mask errors
     - snapshot register, commit and snapshot acknowledges and their request synchronizers, everything on
       ``ring_clk``
   * - ring (``ring_rst_n``)
     - station output, commit and snapshot requests and their acknowledge phases (first cycle), shadows (one
       ring clock later), counter read registers, ring-side synchronizers
     - everything on ``clk``

What each reset alone does at the ports is specified in *Kilcullen-RAST interface*.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - commit and snapshot requests
     - ``ring_clk``
     - ``clk``
     - ``rast_sync``, not reset
   * - commit and snapshot acknowledges
     - ``clk``
     - ``ring_clk``
     - ``rast_sync``
   * - contract error, mask error
     - ``clk``
     - ``ring_clk``
     - ``rast_sync``, two independent levels
   * - shadows to active configuration
     - ``ring_clk``
     - ``clk``
     - held data, qualified by the synchronized commit request
   * - snapshot register to counter read registers
     - ``clk``
     - ``ring_clk``
     - held data, qualified by the synchronized snapshot acknowledge

The held data have long settling windows. A shadow is written at least one ring clock (10 ns) before the
commit request rises, because each packet carries one register. Writes to the shadows are refused while a
commit is pending, from the request until the ring side sees the acknowledge low, and the core loads them only
in a clock in which it sees the request high. A ring reset ends the handshake without an acknowledge. The
request drops in the reset's first ring clock and the shadows clear one ring clock later, so the crossing
needs ``clk`` to run at least four times as fast as ``ring_clk``. The core then stops loading within three
``clk`` cycles, and those cycles with the 1.0 ns bound fit inside one ring clock (at the rated clocks it stops
at least 7 ns before the shadows clear). The snapshot register is loaded in the clock in which the acknowledge
rises and is captured at least two ring clocks (20 ns) later, and it changes only at the next snapshot. The
data paths of both crossings are therefore bounded by a maximum delay of one ``clk`` period (1.0 ns) with no
hold check, and so are the paths into the first flop of each synchronizer.

Floorplan
=========

Tile outline
------------

The tile is square, and one master serves all eight instances. Its core is sized so that the cell area fills
58% of it, with every plain flop counted as the scan flop that replaces it at the floorplan. The first
synthesis (lane-6, RTL ed99876) replaces the planning figure, and the tile and top outlines are fixed from
it at RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - planning figure
     - first synthesis
   * - cells
     - 26,000
     - 46,920
   * - flops
     - about 4,300
     - 4,375
   * - mean cell area, with scan flops
     - 0.14 um²
     - 0.130 um²
   * - cell area
     - 3,640 um²
     - 5,782 um², 6,100.8 um² with scan flops
   * - core area at 58%
     - 6,276 um²
     - 10,519 um²
   * - core side
     - 79.2 um
     - 102.6 um (380 rows)
   * - tile outline
     - 80 um square
     - 104.76 um square

The synthesized tile has about 80% more cells than the planning figure, and its planned size is corrected
to the synthesized one. Most of the excess is in setup, with its carry-save multiplies and its table of
per-pixel edge offsets, in the quad queue's twelve data slots and in the head flag and data copies. The core
side is rounded up to whole rows of 0.27 um, and a margin of four rows (1.08 um) on each side gives the
outline.

The first synthesis of the first lane version (Yosys with ABC, before the flow's own mapping) gave 37,705
cells at 16 pixels per clock and 31,814 at 8. Eight pixels per clock is nearer the planning figure, but it
breaks the latency bound (section Latency). ``PIXELS_PER_CLOCK`` therefore stays at 16 until a shorter
pipeline exists.

The bus, take, credit, configuration and scan pins are on the tile's south edge and face the spine in every
orientation. The clock, reset, head, pop and contract error pins are on the east edge and face the centre
column. Along the south edge the two records are interleaved bit by bit with the take and credit pins in
the middle, and the configuration and test pins lie toward the centre column. Along the east edge the pop
and flag pins come first from the spine, followed by the contract error, clock and reset pins and the head
data entry by entry. Pins keep 2 um from the corners.

.. list-table::
   :header-rows: 1

   * - edge (tile placed N)
     - faces
     - ports
     - pins
     - fit
   * - south
     - spine
     - ``bus_data``, ``bus_take``, ``bus_credit``, ``cfg_scissor_*``, ``cfg_lane_enable``, ``scan_in``,
       ``scan_out``, ``scan_en``, ``test_mode``
     - 578
     - every second M5 track gives 1,050 places on 104.76 um
   * - east
     - centre column
     - ``clk``, ``rst_n``, ``head_valid``, ``head_end``, ``head_null``, ``head_data``, ``head_pop``,
       ``cfg_contract_error``
     - 276
     - every second M4 track gives 1,050 places on 104.76 um

RTL freeze
----------

The RTL is frozen at commit 1c56c9b. The frozen tile outline is 105.03 um square (core 102.87 um, 381 rows),
from the routed tile of run lane-7, and the floorplan generator gives the top a die of 533.952 um by 222.480 um
(2.400 to 1) for that tile, with plain channels of 9.978 um and a spine of 9.960 um. The figures of the next
section come from the earlier trial tile and show how the generator divides the width. Later RTL changes need
a reason from a report, a review or a failing test.

Two top-level changes followed the freeze, both for placed timing of run top-3, whose report showed -197 ps
through the merge's lane order and -220 ps in flat timing from the core reset synchronizer to the tiles. A
third, in the tile, follows the sign-off report of run lane-7, whose register check paired 117 registers with
the wrong RTL bits. None of them changes a port, a register's function or a cycle count.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason
   * - ``rast_merge``
     - lanes after the pointer from registered step tables of one, two and four lanes, in place of a chain
       of seven single steps
     - the chain was eleven gates deep from the step registers (top-3 placement, -197 ps)
   * - ``rast_reset_sync``
     - the stretch condition registered from the history's next values
     - the synchronized reset left four gates after its flops ahead of a fanout of about 1,000 registers
       and eight tiles (top-3 flat timing at global placement, -220 ps)
   * - ``rast_setup``
     - the stage-2 edge row sums ``s2_edge_sum`` declared as a packed array, in place of an unpacked one
     - synthesis kept the unpacked array as a memory and dropped its constant bit 24, so that the flops of
       bits 25 to 46 carried names one bit low; the sign-off register check of run lane-7 then paired 66 flops,
       and 51 that follow from them, with the wrong RTL bits (117 of 4,521 registers)
   * - ``rast_top``, ``rast_input``, ``rast_output``, ``rast_reset_sync`` (commit bc195c3)
     - the port gates of ``prim_ready`` and ``quad_valid`` read registered copies of the core reset beside
       each port, loaded from the synchronizer's next held value
     - top-12's sign-off: setup -7.4 ps on ``quad_valid`` and port skew 72.3 ps, both from the
       synchronizer's clock leaf 250 um from the ports
   * - the same four (commit 6af5539)
     - the copies taken out again; the gates read the held reset as before bc195c3
     - top-14's sign-off failed ``crossings``: the copies load from the synchronizer's first stage, the form
       that DR-27 of the design review had refused
   * - ``rast_ring``
     - each handshake of the ring side waits for its synchronized acknowledge to fall in a phase of its own,
       and counts an acknowledge only while its request is high or in that phase
     - the commit sweep of the bench run ``core_reset``: a core reset just after the ring side sampled the
       commit acknowledge made the core acknowledge the still-high request again after the ring side had ended
       the handshake, so that register 3 bit 0 read 1 again and the next commit was lost
   * - ``rast_ring`` (commit 8677c09)
     - the commit acknowledge and its request synchronizer left out of the core reset, as the snapshot's
       are: the core acknowledges each request once, a commit loaded before a core reset is not repeated, and
       one pending through the reset loads in the first clock after it
     - the commit restart sweep of the bench run ``core_reset``: the acknowledge of the load repeated after a
       core reset reached the ring side after its ending phase had closed, and ended the next commit one ring
       clock after its request, which the core withdrew with the block full and nothing loaded

Neither the fourth nor the fifth change alters a port, a register's function or a cycle count at the ports.
The last two change only what happens to a commit around a core reset: what register 3 reads, which commit
loads, and, with a commit pending through the reset, the clock in which ``prim_ready`` first rises after it
(*Kilcullen-RAST interface*, section Core reset alone).

Top outline
-----------

The top is two rows of four tiles with a horizontal spine between them. The height is set by the two tile
rows and the spine, and the west-east width is 2.4 times the height. The figures below come from the top
placement trial, which used a tile of 105.3 um square as the floorplan generator read it from the tile
abstract, and they are fixed at RTL freeze. Coordinates are on the die, from its south-west corner, and the
core is inset 1.08 um on each side.

The two tile rows and a 10 um spine need 220.6 um, which rounds up to 818 rows of 0.27 um (220.86 um). The
margins give a die 223.020 um high and, at 2.4 to 1, 535.248 um wide with 533.088 um of core width. The
tiles, two channels of 10 um and the planned regions (west 40 um, centre 25 um, east 8 um) need 514.2 um.
The 18.9 um left over is shared among the west, centre and east regions in proportion to the logic each
holds, and the tile columns and rows are then aligned to the routing tracks of their pins.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - width (um)
     - contents
   * - west
     - 1.080 to 48.000
     - 46.92
     - bank 0 SRAM column (pins facing east), buffer logic, dispatch and bus register, bank 1 SRAM column
       (pins facing west)
   * - tile column 0
     - 48.000 to 153.300
     - 105.3
     - lane 0 (north, N), lane 1 (south, FS)
   * - channel
     - 153.300 to 163.296
     - 9.996
     - register ring, ring reset synchronizer, counters, repeaters
   * - tile column 1
     - 163.296 to 268.596
     - 105.3
     - lanes 2 (N) and 3 (FS)
   * - centre column
     - 268.596 to 302.724
     - 34.128
     - merge, east lanes' credit registers, core reset synchronizer, clock entry
   * - tile column 2
     - 302.724 to 408.024
     - 105.3
     - lanes 4 (FN) and 5 (S)
   * - channel
     - 408.024 to 418.020
     - 9.996
     - repeaters only
   * - tile column 3
     - 418.020 to 523.320
     - 105.3
     - lanes 6 (FN) and 7 (S)
   * - east
     - 523.320 to 534.168
     - 10.848
     - output FIFO

.. list-table::
   :header-rows: 1

   * - region
     - y (um)
     - height (um)
   * - south tile row
     - 1.236 to 106.536
     - 105.3
   * - spine
     - 106.536 to 116.496
     - 9.96
   * - north tile row
     - 116.496 to 221.796
     - 105.3

A tile's origin is the south-west corner of its column and row, so lane 0 is placed at (48.000, 116.496) and
lane 7 at (418.020, 1.236). The north-west tiles are placed N, the south-west FS, the north-east FN and the
south-east S, so that every tile's bus pins face the spine and its head pins face the centre column.

The eight SRAMs stand in two columns of four in the west region, two macros above and two below the spine,
with a 1.08 um halo. Each column holds one bank (four 8.36 um by 33.6 um macros). Bank 0 stands at x 1.080,
placed FN, and bank 1 at x 37.480, placed N, so that both face their pins toward the buffer logic between
them. The macros of each column are at y 188.304, 154.704, 34.704 and 1.104. Between the columns 25.88 um
remain inside the halos for the buffer logic.

A 9.96 um spine has only about 400 routable horizontal tracks on M2, M4 and M6, fewer than the 536 bus, take
and credit wires. The bus therefore runs on M6 over each tile row beside the spine, where a tile row offers
about 1,650 M6 tracks, and the spine holds only pin taps and repeaters. The tiles use M1 to M5, so M6 and M7
above them are free for the top apart from the power connections.

The planned top logic (18,000 cells, about 2,520 um²) has about 26,800 um² of core outside the tiles and
SRAMs. The densest region is the east one, whose 2,396 um² hold the 1,300 flops of the five-beat FIFO (about
470 um²) and their multiplexers, about 30% full. The top's synthesis at RTL a174f80 (run top-4) gave 21,437
standard cells, and the planned size is corrected to that figure, as the tile's is above. The outline holds it.

The output FIFO is fenced into the east region, and the west port's ready and valid registers into the west
logic channel. The merge, the core reset
synchronizer and the east lanes' credit registers are fenced into the centre column outside the spine rows, and
the register ring and the event counters into the channel between tile columns 0 and 1. The crossing of the
spine and the centre column keeps its rows under a partial placement blockage of 30%, so that it carries mostly
wires, and the top is placed at a density of 0.45. The fences guide global placement only, and they are taken
off before repair.

Two other forms of the crossing were tried. A hard blockage left the tap and end cells of its rows outside any
row, and detailed placement stopped (run top-7). With its rows removed (run top-8), the global placer still put
40% of a row's worth of the merge loop's cells there, because the tiles' flag and pop pins stand within 8 um
of the spine, and legalization packed them into the rows beside the crossing, up to 97%. With the partial
blockage, the crossing held 17% to 22% after global placement and the rows beside it 30% to 49% (a placement
trial from run top-8's floorplan).

The crossing needs this because of the merge's geometry. The head pins of a north tile and of the south tile
below it mirror each other about the spine, and every data-select tree ORs the same bit of entries from north
and south lanes, so each tree is drawn to the spine. Run top-4, placed at 0.60 with the ring and counters in
the same fence as the merge, packed the column to 69% and 66% in the two 10 um bands around the spine (y 100
to 120 um) and to 76% in the densest 5 um. Detailed routing left 10,133 of its 15,179 markers in those 20 um
of the column, and a few hundred in each band of 35% to 50%. The wiring that detailed routing had laid through the crossing is given below (track
equivalents, from ``flow/rast_top/crossing.py`` on the routed top-4 database). Every layer there was 52% to 85%
full, and the merge's own wiring took most of the vertical tracks.

.. list-table::
   :header-rows: 1

   * - layer
     - tracks
     - power
     - signal
     - bus
     - heads
     - merge
     - other
   * - M2
     - 255
     - 53
     - 105
     - 10
     - 2
     - 71
     - 22
   * - M3
     - 944
     - 0
     - 630
     - 31
     - 53
     - 412
     - 134
   * - M4
     - 207
     - 0
     - 155
     - 40
     - 5
     - 80
     - 30
   * - M5
     - 708
     - 42
     - 482
     - 36
     - 99
     - 306
     - 41
   * - M6
     - 156
     - 11
     - 123
     - 76
     - 4
     - 25
     - 18
   * - M7
     - 531
     - 57
     - 364
     - 25
     - 109
     - 214
     - 16

Power
=====

The tile's grid uses M1 rails and M2, M3 and M5 straps, with its supply pins on M5. The top uses M5 to M7
in its own regions and M8 and M9 for power, and reaches the tiles' M5 pins through a macro grid. Each SRAM
is taken at 3 mW, 24 mW for the eight.

.. list-table::
   :header-rows: 1

   * - layer
     - strap width (um)
     - pitch of a VDD and VSS pair (um)
     - where
   * - M5
     - 0.12
     - 5.4, and 1.08 over the SRAMs
     - top regions
   * - M6
     - 0.288
     - 10.8, with a second pair over each tile, and 2.7 over the SRAMs
     - everywhere
   * - M7
     - 0.544
     - 10.8
     - everywhere
   * - M8, M9
     - 1.6
     - 6.25
     - everywhere

The SRAMs' M4 rails meet their own M5 straps, which stack through their own M6 straps to the M7 straps above.
Run top-4 had only the top's M5 straps there, one pair over each SRAM of the outer bank. A tile draws about
22 mA through M5 pins 0.12 um wide that meet the top only where an M6 pair crosses them, so the tiles' macro
grid adds a pair of its own between the core's pairs: with one pair every 10.8 um, the last microns of M5 carried
11 of the 16 mV of drop at the worst tile (run top-11). M8 and M9 carry no
signals, and at a 12.5 um pitch they left 2.4% to 3.1% of drop over the tiles in run top-4.

The static drop limit of 3% per rail is shared between the levels, because their drops add. The tile is
allowed 1% (7 mV at 0.70 V) and the top 2% (14 mV). The top is fed at bump sites on a 50 um pitch for each
rail, never over every strap. VDD sites start 12.5 um from the west and south edges, and VSS sites 12.5 um from
the west edge and 37.5 um from the south edge, so that both rails have a column of sites beside the SRAMs.
That gives 11 columns of 5 VDD and 4 VSS sites on the 533.952 um by 222.480 um die. Each site is fed at points
on its rail's M9 straps under a 16 um pad. The power and drop figures come from the workload run on the final
netlist.

A disabled lane's clock is gated at the root of its tree.

Threshold voltages
------------------

Synthesis and repair use RVT and LVT cells. SLVT is allowed only in timing repair and on the merge loop, which
may take about a thousand SLVT cells per tile. At the top, every cell on a path from a tile's head flags to a
tile's pop (about 430 to 520 cells) is set to SLVT at the end of the floorplan stage, because at RVT and LVT
the choice logic alone takes 600 to 660 ps of the loop's 550 ps share. After routing, a recovery step swaps cells to RVT in order of
slack and re-times every corner.

A project script counts the mix of each level before and after recovery. It counts the standard-cell
instances of that level (the tile's own cells, or the top's own cells without the tiles' contents) and leaves
out fill, tap and decap cells and macros. A cell's class is the suffix of its master (``_R``, ``_L``,
``_SL``). The script reports the count and leakage of each class with the setup and hold slack of the same
database, and fails when SLVT exceeds 25% or, after recovery, RVT is below 35%. The final database must meet
both with setup and hold met at every corner.

Test
====

Scan
----

Scan chains stay within one clock domain. Each tile has two chains on ``clk``. The top has four chains on
``clk`` and one on ``ring_clk``, and wires the sixteen tile chains to its own ports.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ``scan_in`` and ``scan_out`` bit
   * - tile t, chain j (t = 0 to 7, j = 0 or 1)
     - ``clk``
     - 2t + j
   * - top core chains 0 to 3
     - ``clk``
     - 16 to 19
   * - top ring chain
     - ``ring_clk``
     - 20

The synthesized tile holds 4,375 scan flops in chains of 2,188 and 2,187, which take 22 us to load at
100 MHz. ``scan_out`` of the top and of the tile is tied low in the RTL until scan insertion. The clock
gates take ``scan_en`` as their test enable, so every gated clock runs during shift.

Verification
------------

The self-checking testbench drives the top from test vectors that the model writes into ``tests/cases``. Each
run compares every quad record with the model and the counters after each snapshot.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - figure
   * - ``smoke``
     - single pixels, fill-rule cases, both windings, slivers, depth ties and clamps
     -
   * - ``random``
     - random primitives with random back-pressure and gaps
     -
   * - ``workload``
     - sustained primitives of two quads or fewer on average, and the activity for power. The run fails when
       the measured rate is below 2.0.
     - ``bench_prims_per_clock`` at least 2.0
   * - ``quads``
     - fully and partly covered 4x4-quad boxes. The run fails when the measured rate is below 4.0.
     - ``bench_quads_per_clock`` at least 4.0
   * - ``latency``
     - an idle block and one primitive at a time, including a first quad followed by three empty blocks.
       Each primitive of a two-record beat taken into an idle block must end no later than the block walk
       and the merge allow, counted from the fastest one-block primitive sent alone. The run fails when the
       first quad of a primitive sent into an idle block leaves more than 18 cycles after its handshake.
     - ``bench_latency_cycles`` at most 18
   * - ``scissor``
     - odd and even bounds on both axes, primitives outside the scissor on each side
     -
   * - ``masks``
     - every single-lane and two-lane mask committed in traffic, masks that remove the lanes under the
       pointers, and a mask of zero. A window of 100 one-block primitives runs on lane 2 alone, then 24 on
       each lane alone. Every stretch of at least 16 one-block primitives on one lane, timed from its fifth
       primitive, must stay within the credit limit: at most 0.55 primitives per clock, and at least 0.50 on
       lanes 0 to 3 and 0.40 on lanes 4 to 7 (section Credit loops).
     - ``bench_single_lane_prims_per_clock`` at most 0.55, at least 0.50 (lane 2)
   * - ``contract``
     - out-of-contract, zero-area and empty-box primitives in traffic, one out-of-contract primitive through
       each lane, thin slivers, the box (0, 0) (8, 0) (0, 8) in both windings, and spreads of 2302 units
       (drawn) and 2303 units (culled) on each axis
     -
   * - ``core_reset``
     - core reset in traffic, with a beat offered in reset and right after it, and resets of one, two and
       three clocks in mid-traffic; then a core reset swept over a commit (falling 4 to 22 clocks after the
       commit's ring edge, 1 to 14 clocks long), with register 3 read at every ring edge and a shadow write and
       commit on two consecutive edges once bit 0 reads 0, whose scissor must reach the quads; then a core
       reset swept over a commit that loads at once (2 to 20 clocks after the edge that serves it, 1 to 13
       clocks long), a primitive out of contract and one with a quad held at the stalled east port, and a
       second commit written at each of the nine ring edges after the first: once ``prim_ready`` falls for
       it, bit 0 must read 1 and ``prim_ready`` stay low until the quad has left, and the load must clear
       the contract error
     -
   * - ``ring``
     - ring traffic, ring reset, writes during a pending commit, ring resets of one, two and three ring
       clocks, and a refused packet sent back in, which must pass with hops 14
     -
   * - ``backpressure``
     - large primitives behind a stalled east port
     -

The figures of the current RTL (1c56c9b) are given below. The single-lane figure is the credit limit of 0.5
within one clock over its window. The mutation run catches 28 of 30 mutants and 18 of 20 control mutants, and
line and branch coverage (100% and 99.6%) pass their bars.

The sign-off bench holds exactly one instance of ``rast_top``, so two engines on one register ring run in a
testbench of their own (``make ring-chain``). It chains ``ring_out`` of engine 0 into ``ring_in`` of engine 1
and checks reads and writes to both engines, a write refused by either engine during its commit, which the
other must pass without writing, and a refused packet looped until it has passed fifteen more stations. It
counts the quads of both engines but does not compare them with the model.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - value
   * - ``bench_prims_per_clock``
     - at least 2.0
     - 2.000
   * - ``bench_quads_per_clock``
     - at least 4.0
     - 4.000
   * - ``bench_latency_cycles``
     - at most 18
     - 17
   * - ``bench_single_lane_prims_per_clock``
     - at most 0.55
     - 0.502

Beside the testbench, a scan shift simulation passes a pattern through every chain, a four-state simulation
checks that no control output is unknown after reset, and flat timing of the top checks the tile budgets
across the boundary.
