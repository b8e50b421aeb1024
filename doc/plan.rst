.. ----------------------------------------------------------------
.. plan.rst  Ymir-HZB specification, floorplan and clocking
.. ----------------------------------------------------------------

==============================
Ymir-HZB block specification
==============================

1 Design
========

Ymir-HZB builds the min/max depth pyramid of a D32F depth surface for one
memory partition. The ROP sends a 128-bit build command once a depth pass
resolves. The block walks the surface's 8x8-pixel tiles, classifies each tile
from its 4-bit metadata state, computes each tile's depth range, folds the
ranges into parents up to 512x512 pixels and writes the pyramid to the L2
slice over AXI4. It sits between the L2 slice to the south and the ROP to the
north, and the chip carries eight copies.

The block is one flat level, ``ymir_hzb``, in ASAP7. Ports, registers and the
ring protocol are given in the interface specification. The rest of this
document gives the function exactly enough to build the reference model
(``model/hzb_model.py``) from it, then the implementation plan.

2 Function
==========

2.1 Surface and walk order
--------------------------

A surface of W x H tiles (WIDTH + 1 and HEIGHT + 1 of the descriptor) is cut
into blocks of 8 x 8 tiles (64 x 64 pixels). There are BX = ceil(W / 8)
blocks across and BY = ceil(H / 8) down, NB = BX * BY in all. Blocks are
numbered in raster order, b = by * BX + bx.

The walker visits the blocks in raster order and the 64 tile positions of
each block in Morton order. Position m (0 to 63) of block (bx, by) is the tile

* tx = 8 bx + (m[4] m[2] m[0]) and
* ty = 8 by + (m[5] m[3] m[1]),

so the x bits of m are the even ones. A position with tx >= W or ty >= H is
absent. Absent positions are walked like tiles, take one issue slot, and make
no read. The walk of one block therefore takes at least 64 cycles. The
sequence number of a position is s = 64 b + m.

2.2 Memory layouts
------------------

All three surfaces are block-linear. The addresses below are byte addresses.

=============== ============================================= =========================
Surface         Address                                       Size
=============== ============================================= =========================
Depth tile      DEPTH * 4096 + 256 s                          256 NB * 64
Metadata line   META * 64 + 64 floor(b / 2)                   64 ceil(NB / 2)
Pyramid node    PYR * 4096 + OFF(L) + 8 i                     OFF(7)
=============== ============================================= =========================

A depth tile holds its 64 pixels as FP32 words in row-major order, so pixel
(x, y) of the tile is at byte 4 (8 y + x). A tile's first 32-byte sector
holds its planes when it is compressed:

===== ======================================
Bytes Content
===== ======================================
0     Plane A anchor z0 (FP32)
4     Plane A gradient gx (FP32, per pixel)
8     Plane A gradient gy (FP32, per pixel)
12    Plane B anchor z0
16    Plane B gradient gx
20    Plane B gradient gy
24    Unused
===== ======================================

A metadata line of 64 bytes holds the states of blocks 2k and 2k + 1. The
state of position m of block b is nibble n = 64 (b mod 2) + m of its line,
which is bits 3:0 of byte n / 2 for even n and bits 7:4 for odd n. A state of
0 is clear, 1 one plane, 2 two planes and every other value raw.

2.3 Tile ranges
---------------

Each present tile gets a range (lo, hi) of two FP32 values, always inside
[+0, 1].

============================ ==========================================================
Tile                         Range
============================ ==========================================================
Clear                        lo = CLAMPLO(CLEAR), hi = CLAMPHI(CLEAR)
One plane                    the plane's bounds (2.4)
Two planes                   lo = min of the planes' lo, hi = max of their hi
Raw                          the reducer's bounds (2.5)
Read error on any beat       (+0, 1.0)
Line with its error flag     (+0, 1.0), with no depth read
============================ ==========================================================

CLAMPLO(x) is +0 for a NaN, for x <= 0 and for -0, 1.0 for x >= 1.0 and x
otherwise. CLAMPHI(x) is 1.0 for a NaN and otherwise the same as CLAMPLO.
Within [+0, 1] the order of the FP32 values is the order of their bit
patterns, so all later folds compare bit patterns.

2.4 Plane bounds
----------------

All arithmetic is IEEE 754 binary32 with subnormals kept (no flush to zero).

1. TIMES8(g) is the exact product 8 g. A zero keeps its sign, a subnormal is
   scaled exactly (and may become normal), a result too large for binary32 is
   an infinity of g's sign, an infinity stays as it is and a NaN passes
   unchanged.
2. NEG(x) is x when x is a NaN or x < 0, otherwise +0. POS(x) is x when x is
   a NaN or x > 0, otherwise +0. So NEG(-0) = POS(-0) = +0.
3. lo = CLAMPLO(RD(RD(z0 + NEG(TIMES8(gx))) + NEG(TIMES8(gy)))).
4. hi = CLAMPHI(RU(RU(z0 + POS(TIMES8(gx))) + POS(TIMES8(gy)))).

RD and RU are additions rounded toward minus and plus infinity. The usual
IEEE rules apply. An exact zero sum of operands of opposite sign is -0
under RD and +0 under RU, while two zeros of one sign keep it. A positive
overflow gives the largest finite value under RD and plus infinity under RU,
and a negative overflow minus infinity under RD and the most negative finite
value under RU. A sum of opposite infinities is a NaN and any NaN operand
gives a NaN. Every NaN that the
adders produce is the quiet NaN 0x7FC00000, whatever the operands' payloads.
All NaNs lead to the same clamp, so no payload is visible at the outputs.

2.5 Raw tile bounds
-------------------

A raw tile's 64 words are compared as ordered keys. The key of a word w is
w XOR 0x80000000 for a positive sign and NOT w for a negative sign, so -0
orders below +0, a negative NaN below minus infinity and a positive NaN
above plus infinity. lo = CLAMPLO(the word of the least key) and
hi = CLAMPHI(the word of the greatest key).

2.6 Pyramid levels
------------------

Level 0 holds one node for each tile position. A node of level L >= 1 covers
2 x 2 nodes of level L - 1, so level L covers 8 * 2^L pixels square, up to
level 6 at 512 x 512. A node is the 64-bit pair (lo, hi) with lo in bits 31:0
and hi in bits 63:32, stored little-endian. A node's range is the fold of its
present children: lo the least lo and hi the greatest hi. A node with no
present child is absent. Nodes of levels 3 to 6 are never absent.

Each level is stored in the order in which the block emits it:

===== ================================ ============================== ================
Level Index i of a node                Nodes                          Order
===== ================================ ============================== ================
0     64 b + m                         64 NB                          block-linear, Morton
1     16 b + floor(m / 4)              16 NB                          block-linear, Morton
2     4 b + floor(m / 16)              4 NB                           block-linear, Morton
3     BX y + x (x = bx, y = by)        NB                             raster
4..6  W(L) y + x                       W(L) H(L)                      raster
===== ================================ ============================== ================

For L >= 3, W(L) = ceil(BX / 2^(L-3)) and H(L) = ceil(BY / 2^(L-3)), and node
(x, y) of level L covers the level-3 nodes with x' in [2^(L-3) x, 2^(L-3) x +
2^(L-3) - 1] and y' likewise, as far as they exist. The level offsets are
OFF(0) = 0 and OFF(L + 1) = OFF(L) + 64 ceil(8 N(L) / 64), with N(L) the node
count of level L. OFF(7) is the size of the pyramid.

2.7 Pyramid writes
------------------

The block writes each 64-byte line of a level once, as a single-beat burst
(AWLEN 0, AWSIZE 6). A line holds eight nodes. Its strobes enable the eight
bytes of every present node and disable absent nodes and node places beyond
the level's last node. Lines are written in each level's order, and a line is
written as soon as its last node place is filled or, at the end of the
command, when it is the level's last line. Every node place of the pyramid is
written exactly once, with its strobes, during one command.

While no line waits for the write path, ``axi_awvalid`` of a level-0 line
rises 19 ``core_clk`` cycles after the edge at which the line's last tile
leaves the head of the tile queue (section 5.3). A tile reaches the head at
the third edge after the end of its cycle S4 (section 5.2), or at the edge at
which the tile ahead of it leaves, whichever is later. It leaves the head as
the table below gives.

=============================== ==================================================
Tile                            Leaves the head at the end of
=============================== ==================================================
Clear, absent or error-flagged  its first cycle at the head
One plane or raw                the first cycle in which it is at the head and its
                                depth beat (a raw tile's fourth) is offered to the
                                fetch unit
Two planes                      the cycle after that, because the one evaluator
                                lane takes plane A in a cycle of its own
=============================== ==================================================

A depth beat taken on R is offered to the fetch unit in the next cycle, unless
earlier beats still wait in the AXI4 port's two-entry read beat queue.
Metadata beats wait there because the cache takes at most one fill in three
cycles, and depth beats wait until the head takes them. So with no beat ahead
of it and its tile at the head, a level-0 line rises 20 cycles after the edge
that takes the last beat of its last tile on R, or 21 when that tile has two
planes. A line whose last tile makes no read and reaches the head at once
rises 23 cycles after the end of that tile's cycle S4.

The write combiner hands one line at a time to the write path, lower levels
first, and two hand-offs are at least two cycles apart. At every level,
``axi_awvalid`` of a line rises at the second edge after the edge that fills
its last node place, or later by the line's wait. A level-0 line that fills in
the cycle after another level's hand-off therefore waits one cycle. A line can
also wait while an earlier line has not been accepted on AW or W, and while 32
writes await their response.

A waiting line holds up the merger once nodes of its level back up behind it.
When the merger holds leaves long enough for the fetch unit's output credits
to run out, the head of the tile queue stops. A depth beat that the head takes
late also holds the beats behind it in the read beat queue, so a metadata fill
among them leaves late, and through the three-cycle fill spacing so can later
fills and the depth beats behind those. A line can therefore be late after the
leaves before it have caught up. A level-0 line's ``axi_awvalid`` rises later
than the rules above give, for the same S4 cycles and the same edges on R, by
at most the sum of the waits of the lines of its command, of every level, that
filled before it rose, its own included. While the AXI4 port accepts every
write at once, a line of a higher level waits only behind other hand-offs, and
its wait ends before the next node of its level is formed. Only the waits of
level-0 lines then count, so a level-0 line rises where the rules give as long
as no level-0 line of its command, itself included, has waited. The delay of
lines of higher levels is free, as is the order of writes between levels.

2.8 Commands
------------

A command runs as follows.

1. The descriptor is accepted into a queue of two entries and checked in 16
   ``core_clk`` cycles. The check starts at the second edge after the
   acceptance, or at the edge after the check or walk ahead of it ends,
   whichever is later. A walk ends when STATUS bit 0 falls. A rejected
   descriptor completes with status bit 6, in order after any command ahead
   of it. Its ``rop_done_valid`` rises at the edge after its check ends at
   the earliest, which at an idle block is the 19th edge after the edge
   that accepted it.
2. The command's walk starts when the previous command has handed all its
   lines to the write path. At its start all tag valid bits are cleared,
   because the ROP rewrites metadata between depth passes.
3. The metadata lines of the command are read in order on ID 1, at most
   eight lines ahead of the walker, and every tile reads its state from the
   cache.
4. Plane tiles read their first sector (ARSIZE 5, ARLEN 0) and raw tiles
   their four beats (ARSIZE 6, ARLEN 3) on ID 0. Clear, absent and
   error-flagged tiles make no read.
5. The command completes once all its lines are written and every write has
   received its response.

A fill that returns an error allocates its line with the error flag set, and
every tile that hits that line takes (+0, 1.0) with no depth read. A depth
read that returns an error on any beat gives its tile (+0, 1.0). Both set the
command's read error bit, and a write response with an error sets its write
error bit. Every read and write carries its command slot, so an error is
reported by its own command only.

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are asynchronous to each other in every mode.

============ ================= ============== ==================================
Clock        ``func``          ``shift``      Logic
============ ================= ============== ==================================
``core_clk`` 888.8 ps          10 ns          datapath, AXI4, ROP link, registers
``ring_clk`` 4.0 ns            10 ns          ring node, ring side of the crossing
============ ================= ============== ==================================

The core clock follows from the partition's memory: 32 pins at 18 Gb/s give
72 GB/s, one 64-byte beat every 0.889 ns. Both clocks carry 5 ps of hold and
27 ps of setup uncertainty in both modes. In ``shift`` (``scan_en`` = 1) both
clocks run at 100 MHz and the scan chains shift. At-speed capture is timed by
``func``.

3.2 Register crossing
---------------------

A register access crosses from the ring to the core and back by a four-phase
handshake. The ring side holds the address, write data and direction in
registers that no reset clears, raises a request and keeps all of them still
until the acknowledge returns. The core side samples the request through two
flip-flops, performs the access in one cycle, loads the read data and the
error flag into its own unreset registers and raises the acknowledge. The
ring samples the acknowledge through two flip-flops, takes the read data,
drops the request and sends the response. The core drops the acknowledge when
it sees the request low.

Each side also sees the other side's reset through a two-flop synchronizer.
The ring side abandons a request when it sees the core in reset, and answers
with ERROR. The core side drops its acknowledge when the request falls, which
a ring reset causes too. The payload registers load only on their own enable,
which no reset forces, so a reset of either side never changes data that the
other side is about to take.

3.3 Reset lengths
-----------------

Each reset port is asserted asynchronously and released through a two-flop
synchronizer in its domain. Every other flip-flop resets synchronously, in
the first clock edge at which the synchronized reset is seen, and every
clock-gate enable is forced on during reset. The minimum lengths follow from
the other domain's observation of the reset.

================ ===================================================== ==========
Reset            Longest requirement                                   Minimum
================ ===================================================== ==========
``core_rst_n``   the ring's synchronizer must see it: 2 ring edges     16 ns
                 plus one edge of margin and one of skew, 4 x 4 ns
``ring_rst_n``   the ring node itself: 2 synchronizer edges and one     16 ns
                 edge to reset, with one edge of margin, 4 x 4 ns
================ ===================================================== ==========

The core's own pipelines need three ``core_clk`` edges (2.7 ns, and 2.4 ns
in the fast grade), because all flip-flops reset in one edge. In ``shift``
the lengths are 40 ns (four edges at 10 ns).

4 Descriptor checks
===================

With the sizes of 2.2, a descriptor is rejected when
DEPTH * 4096 + 16384 NB > 2^32, META * 64 + 64 ceil(NB / 2) > 2^32 or
PYR * 4096 + OFF(7) > 2^32. A range that ends exactly at 2^32 is accepted.

A0, B0 and the fast grade accept descriptors up to 4096 x 4096 tiles
(NB = 262144). The depth range of that surface is all 2^32 bytes, so every
pyramid of it lies inside its depth range, and the command writes what it
reads, with an undefined result (interface specification, section 6). The
largest surface that may be sent to these levels is therefore the one that
B1 builds, where 16384 NB + OFF(7) is at most 2^32, which at full width is
4096 x 3928 tiles (B1 stepping plan, section 2.2). B1 rejects every larger
one, since it also rejects overlapping ranges (interface specification,
section 2).

5 Units and pipeline
====================

5.1 Units
---------

The block holds the units below, one module a file.

=================== =================== ==============================================================
Unit                Module              Function
=================== =================== ==============================================================
``u_cmd``           ``hzb_cmd``         descriptor queue, checks, level offsets, slots, completion
``u_walker``        ``hzb_walker``      walk order, issue credits, metadata prefetch
``u_cache``         ``hzb_meta_cache``  tags, valid bits, line banks, fills, class
``u_fetch``         ``hzb_fetch``       depth reads, tile queue, beat steering, common latency
``u_eval0/1``       ``hzb_plane_eval``  plane bounds, one lane each
``u_reducer``       ``hzb_reducer``     raw tile bounds
``u_merge``         ``hzb_merge``       levels 1 to 3 in the block, levels 4 to 6 over the row store
``u_wcomb``         ``hzb_wcomb``       one open line for each level, strobes, line writes
``u_axi``           ``hzb_axi``         AXI4 pin registers, read arbitration, R routing, B tracking
``u_ring``          ``hzb_ring``        ring node and ring side of the crossing
``u_csr``           ``hzb_csr``         core side of the crossing, registers, counters
wrappers            ``hzb_sram``,       macros, ICG cells and synchronizers
                    ``hzb_clock_gate``,
                    ``hzb_sync``
=================== =================== ==============================================================

5.2 Lookup pipeline
-------------------

The lookup pipeline never stalls. The walker issues one tile position a cycle
while all of the following hold:

* a free entry of the 512-entry tile queue is reserved for it (tile credit),
* a free entry of the fetch unit's read request queue is reserved for it,
* the position is absent, or its metadata line has been filled,
* no fill takes the slot.

A fill that waits in the fill register takes the next slot without a credit.

===== ============================================================================
Cycle Lookup of a tile                      / Fill in the same slot
===== ============================================================================
S0    tag macros read at the set            / tag and error flag written to the victim way
S1    compare, way select, ``{set, way}``   / all four line banks written at ``{set, victim}``
      to the line bank of the tile's quarter
S2    state nibble selected beside each line bank and registered
S3    nibble of the tile's quarter selected and classified
S4    class registered and passed to fetch (hit latency 4 cycles, limit 6)
===== ============================================================================

The tag word holds line address bits 31:12 (20 bits) and the error flag in
bit 20. The set is line address bits 11:6. Line bank q holds bytes 16q to
16q + 15 of each line at address ``{set, way}``. The victim is the first
invalid way of the set, else the set's least recently filled way; lines are
used in fill order, so this is also the least recently used way.

5.3 Tile queue and reads
------------------------

Each classified position enters the in-order tile queue with its kind
(clear, one plane, two planes, raw, absent, error-flagged). Plane and raw
positions also send a read request, which issues on AR in order. ID 0 keeps
up to 512 reads outstanding and its data return in order, so the queue's head
always belongs to the next depth beat. The worst-case L2 read latency is 480
core cycles (a miss to GDDR6), so 512 entries keep one tile a cycle in flight.

At the head, a clear, absent or error-flagged position leaves at once, a
plane position with its one beat and a raw position with its fourth beat.
With two evaluator lanes a two-plane tile leaves in one cycle, with one lane
in two. All kinds then pass a pipeline of one common latency, so ranges leave
in walk order.

5.4 Merger and row store
------------------------

Levels 1 to 3 fold in the block from consecutive children, since Morton
order keeps siblings together. Levels 4 to 6 fold level-3 nodes over the row
store: ``u_row0`` holds the level-4 partials (up to 256), ``u_row1`` those of
level 5 at words 0 to 127 and level 6 at words 128 to 191. The first
contribution to a node writes its word without a read, a later one reads,
folds and writes back, and the last one emits the node instead. So the row
store is never read at a word that the command has not written.

6 Memories
==========

The ten macros are the kit's fakeram views, each behind ``hzb_sram``.

============================== ===================== ============ ===============================
Instances                      Macro                 Size (um)    Content
============================== ===================== ============ ===============================
``u_cache/u_tag0`` to ``3``    ``fakeram7_64x21``    5.51 x 11.2  tag and error flag, one per way
``u_cache/u_line0`` to ``3``   ``fakeram_256x128``   16.72 x 84.0 quarter q of every line
``u_merge/u_row0``, ``u_row1`` ``fakeram_256x64``    16.72 x 42.0 row store partials
============================== ===================== ============ ===============================

The macros have typical Liberty only, so their timing takes a 10% derate and
every figure resting on them is an estimate. The kit's Verilog views OR a
write into the old word and give X after a cycle without a chip enable. The
project's own models in ``tb/macros/`` replace the word on a write and hold
the last read, and serve RTL and netlist simulation. The design uses a macro
output only in the cycle after its read.

7 Timing budgets
================

The period is 888.8 ps, with 27 ps of setup uncertainty at SS and 5% OCV on
cells and wires. The path that the architecture fixes, from the tag macros
through compare and way select to the line banks' address pins, is budgeted
below. Its measured figure at each stage is kept in the run records.

============================================================ ==========
Part of the tag-to-bank-address path                         Budget
============================================================ ==========
Tag macro clock-to-output, 218 ps with the 10% derate        240 ps
20-bit compare and hit vector                                150 ps
Way encode and address mux                                   60 ps
Wire and buffers to the farthest line bank (about 95 um)     80 ps
Line bank setup (50 ps with 10%), uncertainty, skew          110 ps
Total, against 888.8 ps                                      640 ps
============================================================ ==========

At SS a gate takes about 45 to 60 ps and a flip-flop's clock-to-output about
105 ps, so a stage holds nine or ten gate levels. Each FP32 addition of the
evaluator therefore takes six stages (compare, align, add, leading-zero
count, normalize, pack), and the evaluator is 13 stages deep in all. The
reducer registers its input keys, the lane accumulators and each of three
tree levels, and is six stages deep. The port budgets leave 528 ps inside
the block for inputs (888.8 - 360 ps on AXI4) and 488 ps on the ROP link,
so every input and output is registered next to its pin.

8 Floorplan and clock
=====================

8.1 Outline and bands
---------------------

The outline is a strip of 6:1 with its long side east to west. The first
estimate, 440 x 73 um, came from the planned 50,000 cells. The line banks
stand upright (below), so the core is as tall as a bank, 312 rows
(84.2 um), and at 6:1 it is 9,360 sites wide (505.4 um, 42,578 um2). The
placed design fills 46% of it (cells, taps and macros over the core). The
RTL froze at commit ``d7350f1``, and the outline is fixed from commit
``3da6fcc`` on at a die of 507.6 x 86.4 um (43,857 um2) and a core of
505.4 x 84.2 um (42,578 um2). After freeze an RTL change needs a reason from
a report, a review or a failing test.

The strip is laid out in three bands from south to north, following the
data. The AXI4 pins and their registers, the beat steering, the reducer
lanes and the write combiner's line registers take the south band, each
above its own bits. The macro row holds ``u_line0``, ``u_line1``, the four
tag macros, ``u_line2`` and ``u_line3`` from west to east. The line banks
stand upright across the full height of the core, with their pin edges
facing the tag cluster. They were first turned to lie along the strip, but
a turned fakeram's M4 pins face the south edge, where M4 can reach them only
across its own direction, and every via onto them met the macro's M4
obstruction or supply pins (run 3, 2,272 router markers). Upright, M4
reaches every pin along its direction. Each bank is flipped so that its
address pins lie at the south end, level with the tags, and its read data
at the north end. The banks stand in pairs 16 um from each end of the
strip, with the tags in the middle. Over a full-height bank only M6 runs
east to west, so banks spread over their quarters of the read data
overflowed global routing by 7,615 tracks; in pairs at the ends the
overflow is 10. The bands run between the pairs, and fill data cross to
the banks on M6.
The tag macros and the row store stand upright too, with their pins
facing the logic that uses them. The north band holds the evaluator over the west half, the reducer's tree
root, the merger with the row store, the walker, the cache control, the
fetch queue, the command unit at the north pins and the ring node at the
west.

8.2 Pins
--------

``axi_rdata`` runs in bit order from west to east along the south edge, and
bit k of ``axi_wdata`` sits beside bit k of ``axi_rdata``. So the plane
sector (bytes 0 to 31) arrives at the west end, under the evaluator. The control signals of each
AXI4 channel sit in the middle of the south edge. The ROP link lies along the
north edge, the clocks, resets, ``ring_in_*``, ``scan_en`` and ``scan_in`` on
the west edge and ``ring_out_*`` and ``scan_out`` on the east edge.

8.3 Power grid
--------------

The static IR drop must stay within 3% of the supply on each rail
(18.9 mV at 0.63 V), with 4 mW for each 256x128 macro, 2.5 mW for each
256x64 and 0.8 mW for each 64x21 on top of their Liberty power. In the
workload at SS the block draws 82.5 mW, about 131 mA a rail, and 55.8 mW of
it flows in the ten macros. Each tag macro takes 3.96 mW (6.3 mA) in
5.5 x 11.2 um, so the tag cluster sets the grid.

The chip feeds the block through its own M8 straps, which cross every M7
strap of the block (integration notes, section 7). Each crossing of an M8
strap with an M7 strap of the same net is a feed point, and
``flow/feeds.py`` writes them from the final layout. The table below gives
the grid. Signals use M1 to M7, and the macros block M1 to M4.

======== ========= ========= ============================================
Layer    Width um  Pitch um  Use
======== ========= ========= ============================================
M1, M2   0.018     0.54      rails on the rows, joined at every M5 strap
M5       0.12      5.4       straps, and 1.35 um over each macro's M4 pins
M6       0.288     5.4       straps, with V6 arrays at every M7 crossing
M7       0.544     2.7       straps and supply pins, VDD and VSS 1.35 um apart
======== ========= ========= ============================================

The grid was sized from the drop at the worst point, split by layer with
the project's own probe, which solves each rail with chosen layers made
ideal (run 5 record). With the chip's feeds on the first grid (M7 at
0.544 um every 10.8 um a net) the tags dropped 23.5 mV on VDD: 11.7 mV in
M7, 8.0 mV in M6 and its vias, and 3.9 mV in the macro grid and pins. M7
carries each column's current north or south to the nearest M8 crossing,
at most 10.8 um away, so doubling its width and halving its pitch cut the
M7 part to 6.2 mV and the M6 part to 0.9 mV. The deck allows M7 no wider
than 0.64 um across its direction, so the grid as built carries the same
copper as two straps of 0.544 um for each net every 5.4 um, which also puts
every point of M6 within 0.7 um of an M7 strap. M6 stays at 5.4 um because
it is the busiest east-west signal layer (29% used), while signals use
under 5% of M7. The drop of the grid as built is given in the README.

8.4 Clock tree
--------------

Both clocks enter on the west edge. A root buffer at the core clock's pin
and one repeater carry the trunk along the strip to its middle, where a
binary tree of equal arms feeds eight taps spread evenly along the strip.
The trunk runs on M6 and M7 at double width and spacing. Every tap is
therefore about 473 um of trunk from the pin, whichever way the tree runs,
and a tap whose tree comes out early gets a delay buffer ahead of it. Below
each tap the tree builder grows a tree over clusters of up to 28 registers
within 18 um. Each clock gate is copied down to the leaves, one copy (ICGx5)
for at most 24 registers, so that the gated branches are balanced with the
free ones. The trunk and tree buffers are SLVT, the only SLVT logic cells
of the design, and the final stage's fill and decap are of every flavour.
``make flavors`` holds the final layout's SLVT share to 25% of the cells.
The macros' clock pins hang on the register tree, not on a tree of
their own, and the ring clock has a small tree of its own near the west
edge.

The insertion delay budget follows from the strip's length and the delay
of each part at SS, measured after the tree in run 5. The table below gives
the derivation.

============================ ========================================= ======
Part                         Derivation                                ps
============================ ========================================= ======
Pin and root buffer          one BUFx16f                               25
Trunk to a tap               448 um in five stages of 16 to 40 ps      160
Tap balance                  a BUFx4f ahead of the early taps          15
Leaf tree                    four levels of 20 to 35 ps                110
Routed wire                  about 10% over the estimate of the tree   30
Budget                       mean arrival at the registers             340
============================ ========================================= ======

The architecture's 300 ps was set for a strip of 440 um, and the strip is
505 um. The mean arrival at SS is 315 ps (run 5), against 392 ps in run 4,
whose LVT buffers and clusters of 16 registers gave five levels below each
tap. Port budgets count from the mean clock arrival at the registers, so
every port register is ungated and must lie within 30 ps of that mean (5%
of the period, capped at 30 ps). Every clock pin's slew must stay within
110 ps at SS, so that the B0 stepping's 110 ps limit needs no change to the
frozen tree. ``make port-skew`` checks all three on the tree.

9 Size
======

The cells were counted at the first synthesis of the whole RTL, with the
flow's synthesis script at SS.

=========== ========= ========== ============================
EVAL_LANES  Cells     Registers  Note
=========== ========= ========== ============================
2           69,556    20,972     planned
1           62,570    19,164     chosen, nearer to 50,000
=========== ========= ========== ============================

With one lane a two-plane tile takes two cycles, which the throughput limits
allow. The units came out larger than the architecture's estimates, mostly
in flip-flops: the write combiner holds seven 520-bit lines (4,400
registers), the fetch unit the 512-entry tile queue and its output queue
(4,065), the AXI4 port its pin registers and skid buffers (2,894), the
reducer 2,503 and the evaluator 1,886.

10 Fast grade
=============

The fast grade ``ymir_hzb_fast`` is the same block for partitions with
20 Gb/s GDDR6. Its 64-byte read port must carry 32 pins x 20 Gb/s, which is
80 GB/s or one read beat each 0.8 ns, so ``core_clk`` runs at 1.25 GHz.
Ports, modes, macros, outline, power grid and pin order are A0's, so the
grade drops into the same partition. Its RTL is A0's with one patch, and A0
and B0 keep building from their frozen RTL and scripts.

10.1 Targets
------------

The table below sets the grade's targets against A0's. The hold
uncertainty and the transition limit are B0's, because they come from the
correlation of first silicon. The port budgets keep their absolute values,
so the time left inside the block shrinks with the period.

================================= ================ ================
Target                            A0               Fast grade
================================= ================ ================
``core_clk`` period               888.8 ps         800.0 ps
Setup and hold uncertainty        27 ps and 5 ps   27 ps and 10 ps
Data-net transition               150 ps           110 ps
AXI4 input time inside the block  528.8 ps         440.0 ps
ROP link input time inside        488.8 ps         400.0 ps
Worst-case L2 read latency        480 cycles       534 cycles
Tiles per kcycle, plane and raw   980 and 245      980 and 245
Macro power for IR drop           4.0, 2.5, 0.8 mW 4.45, 2.78, 0.89 mW
================================= ================ ================

The ring clock (250 MHz), scan shift (100 MHz), SLVT share, routing
layers, IR-drop limit, outline (507.6 x 86.4 um) and the hit latency of at
most six cycles are unchanged. The tag read, compare and way select still
reach the line banks' address pins in the cycle after the tag read.

10.2 Read latency and the tile queue
------------------------------------

The worst-case read latency is a time, 426.7 ns (480 cycles of 0.8888 ns),
so at 0.8 ns it is 533.4 cycles, rounded up to 534. A tile holds its tile
queue entry from classification until it leaves the head, which is the
read latency plus the lookup, request and result pipeline. A0's workload
run gives that overhead: 512 entries sustain 993 tiles per kcycle at 480
cycles, so a tile holds its entry for 512 / 0.993 = 516 cycles, 36 more
than the latency. At 534 cycles the 512 entries would sustain at most
512 / 570, about 898 tiles per kcycle, which misses the 980 of the limit.

The queue needs at least 0.98 x (534 + 36) = 559 entries. The grade takes
640, a whole number of the queue's eight-entry rows, which leaves 70 cycles
for variation of the latency and of the pipeline. Each queue entry carries
at most one depth read, so ID 0 has at most 640 reads outstanding, and the
walker's tile credits follow the depth. The integration notes give the L2
slice the new count.

The other counts of outstanding requests need no change. Metadata is
prefetched eight lines ahead, and a line holds 128 tile states, so the
prefetch runs 1,024 issue cycles ahead of the walker, well beyond 534.
ID 1 carries at most eight fills, one for each prefetched line, whatever
the latency. The write credits (32 writes) count B responses, which the
L2 slice returns without the GDDR6 latency.

640 is no power of two, so both queue pointers wrap at the last entry, and
the queue is stored as a 512-entry part and a 128-entry part, which no
pointer value can read past.

10.3 Timing at 0.8 ns
---------------------

The unchanged A0 RTL was placed on A0's floorplan with the grade's
constraints (trial run 13). Before the clock tree the worst slack was
-50.8 ps with 23 failing endpoints. The table below lists them by start
and end point.

================================================= ========== =========
Path                                              Endpoints  Worst ps
================================================= ========== =========
``axi_wready`` to the W output registers' enable  17         -50.8
Write combiner's valid to its write data          3          -22.4
Tag macro output to line bank address pins        2          -19.8
``ring_rst_n`` to the ring side's synchronizer    1          -2.4
================================================= ========== =========

The W channel's ready input enables 576 output registers that stand along
the whole south edge above their pins. Repair at the clock tree stage
buffers that net and sizes the other paths, and the trial finished with
+28.8 ps of setup and +7.1 ps of hold slack at the layout tool's own
estimate, with no routing overflow. No logic change is therefore needed
for timing, and the tag path keeps its single cycle. The evaluator's
chained additions, which the architecture names as the deepest logic, are
at +49 ps before the clock tree.

The grade's own RTL (run 14) gave +14.4 ps of setup at SS and +5.9 ps of
hold at FF in the sign-off's timing of its routed layout, with extracted
parasitics and OCV. Its worst setup path is the ROP link's
``rop_done_ready`` input into the command unit's completion state, whose
hold buffers (the input's minimum delay is 0) take part of the 400 ps
that the budget leaves inside the block.

10.4 Build
----------

The grade's patch (``fast/rtl.patch``) sets the tile queue depth and its
pointers and puts a clock gate in front of each macro (section 10.5), and
make applies it to a copy of A0's RTL, so A0's shared SRAM wrapper stays
as released. Its constraints are generated from A0's, with B0's hold
uncertainty and transition and the grade's period, and nothing else
changes. The flow's scripts are A0's, which count their transition margin
from each SDC's own limit. The tree stage hangs a macro's own gate where
it would hang the macro, a step that finds no such gate in A0. The final
stage extracts the routed layout and buffers every data net that comes
within 5 ps of the transition limit, which found one net on the grade
(run 21) and none on A0.

The clock tree is A0's design. Its trunk and leaf trees were sized at SS
with no dependence on the period, and the port budgets count from the mean
arrival at the registers, so the grade sets no budget of its own on the
insertion delay. The port registers stay within 13 ps of the mean at both
corners (30 ps allowed) and every clock pin's slew within 57 ps at SS. A0's
routed mean is 343.2 ps at SS (run 9), over the derived 340 ps of section
8.4, because the router draws the trunk's double-width rule at the least
width. The grade was tried with the rule at 0.16 um, a width that M6 and M7
allow (run 15). Setup slack fell from +14.4 to +12.7 ps, and the repair
left ``core_rst_n`` without its input buffer, which the sign-off's
electrical check refuses, so the grade keeps A0's rule.

10.5 Power
----------

Release 1.1 of the grade drew 92.71 mW at SS on its workload run (run 16,
repeated on the same layout as run 20), and release 1.2 must draw at most
83.4 mW with every other target unchanged. The table below sums the
sign-off's instance power of run 20 by cell class. The fixed column is the
macro power of the limits, which the sign-off adds to each macro instance
whatever its activity.

==================== ======= ========= ========= ======== ====== =======
Class                Cells   Internal  Switching Leakage  Fixed  Total
==================== ======= ========= ========= ======== ====== =======
Macros               10      33.63     0.00      1.29     26.92  61.84
Free flip-flops      10,094  12.02     0.27      0.05     0      12.34
Clock buffers        934     4.99      5.41      0.15     0      10.54
Gated flip-flops     9,785   2.29      0.24      0.04     0      2.56
Clock gates          1,045   0.82      0.43      0.05     0      1.30
Logic and repair     63,167  1.34      2.14      0.21     0      3.69
Hold buffers         5,157   0.33      0.10      0.01     0      0.44
Total                                                            92.71
==================== ======= ========= ========= ======== ====== =======

All figures are in mW. The macros' internal power is their clock pin
alone. Each macro model charges 1.345 pJ on either clock edge whether or
not ``ce_in`` is set, which is 3.36 mW a macro at 1.25 GHz, and all ten
are clocked every cycle. The next table gives the share of cycles that
enable each kind.

======================== ======= ============== ====================
Macros                   Copies  Enabled cycles Clock power unused
======================== ======= ============== ====================
Line banks (256 x 128)   4       12.5%          11.78 mW
Tags (64 x 21)           4       48.3 to 48.7%  6.94 mW
Row store (256 x 64)     2       1.1% and 0.4%  6.68 mW
======================== ======= ============== ====================

More than a quarter of the block's power (25.4 mW, 27%) is therefore
drawn by macros in cycles that access nothing. The free flip-flops come next. Most of their
12.34 mW is clock pin power of register groups that hold their data, led
by the fetch unit's tile queue (1,920 flip-flops, 2.18 mW, changed in
under 0.1% of cycles), the AXI4 read queue and read pins (1,536, 2.14 mW)
and the W data and skid registers (1,024, 1.25 mW). Half of the
flip-flops already sit behind 36 clock gates, whose enable duties run from
0.3% to 55%.

Measure 1 is a clock gate in the SRAM wrapper, enabled by the macro's chip
enable, with ``scan_en`` as its test enable. It is expected to save the
25.4 mW of the second table, less about 0.03 mW for the ten gates. The
macro model leaves ``rd_out`` as it was in a cycle without ``ce_in``, so a
removed edge changes no result, and ``ce_in`` stays connected. Unlike the
register gates of section 3.3, these gates take no reset term, because a
macro holds no state that reset sets, and its enable is low from the first
reset edge. The line banks' enable and the row store's are registers, and
the tags' enable comes from the issue stage.

The tree stage hangs each gate's clock pin where the macro's was, beside
the nearest leaf of the free tree, and puts the gate (ICGx5) at the
macro's clock pin. Every macro pin then sees the gate's delay on top of
its former arrival. The tag-to-bank path has that delay at both ends.
Paths from the macros' outputs into registers lose it, and hold at the
macros' inputs gains it, which the hold repair of the tree stage and of
routing sees, since it times the gated arrival.

The measure is judged at the clock-tree stage by the flow's power
estimate, which takes the sign-off's activity of the routed layout for
every pin with an RTL name and gives a gated macro its enable's duty. On
release 1.1's tree stage it gives 91.97 mW, 0.8% under the sign-off's
92.71 mW. On the grade's new tree stage it gives 66.20 mW. Of the fall of
25.77 mW, the macros give 25.39 mW, and a clock tree with 80 fewer gate
copies on the new placement gives 0.54 mW. Scaled by the calibration,
about 66.7 mW is expected at sign-off, 16.7 mW under the goal. The
routed layout (run 22) drew 66.99 mW at sign-off, 16.4 mW under the goal,
with setup at +40.3 ps and hold at +6.5 ps, and met every other target of
section 10.1.

The measure alone meets the goal, so the following were estimated from the
breakdown and not taken:

* Clock gates on the holding register groups above, at most 5.6 mW. They
  would put enables on the AXI4 paths that have the least slack at
  0.8 ns.
* A clock tree of fewer buffers, within the 10.54 mW of the buffers.
* Downsizing and higher-Vt cells, within the 1.8 mW of leakage and the
  3.7 mW of logic.
* Fewer hold buffers, within their 0.44 mW.

The saving counts what the macro model charges. A compiled SRAM usually
gates its own array on chip enable, so on such a macro most of the 25.4 mW
would not be drawn in the first place, and the gate saves the clock pin's
load and input stage. The figures are the sign-off's estimates from the
kit's macro models, and no saving on silicon is claimed. The fixed macro
power of the limits (26.92 mW) is not changed by any measure.
