.. ----------------------------------------------------------------
.. integration.rst  Chip integration notes for Ymir-HZB
.. ----------------------------------------------------------------

==============================
Ymir-HZB integration notes
==============================

1 Placement in the partition
============================

Ymir-HZB is a hard block of 6:1 outline placed between the L2 slice to the
south and the ROP to the north. The AXI4 pins lie on the south edge, the ROP
link on the north edge, the clocks, resets, ring input and scan inputs on the
west edge and the ring output and scan outputs on the east edge. The chip
carries eight copies, one in each memory partition, chained on one register
ring.

2 Resets
========

``core_rst_n`` is the partition reset. It must also reset the L2 slice's AXI4
port that faces the block and the far side of the ROP link, because no AXI4
or ROP transaction survives it: an AW, W or read that was in flight when the
reset fell is forgotten by the block. Both resets are asserted
asynchronously, released synchronously inside the block, and must be held
low for at least 16 ns with both clocks running (40 ns in scan shift).
``ring_rst_n`` may be asserted alone, and the core then goes on building.

3 AXI4
======

3.1 Fixed signals
-----------------

The following AXI4 signals are constant and are not ports of the block. The
L2 slice's port must take them as tie-offs.

============== ========== ================================================
Signal         Value      Reason
============== ========== ================================================
AWID           0          every write uses ID 0
AWLEN          0          every write is one 64-byte beat
AWSIZE         6          64 bytes
AWBURST        1 (INCR)
AWLOCK         0
AWCACHE        0x3        normal, bufferable, modifiable
AWPROT         0
AWQOS          0
WLAST          1          single-beat bursts
ARBURST        1 (INCR)
ARLOCK         0
ARCACHE        0x3
ARPROT         0
ARQOS          0
============== ========== ================================================

The block does not take BID or RLAST: it uses one write ID and counts the
beats of each read burst itself.

3.2 IDs and outstanding transactions
------------------------------------

The L2 slice must accept the outstanding counts below and return read data
in order within each ID. The fast grade keeps up to 640 depth reads
outstanding on ID 0, so a partition that takes the fast grade needs an L2
slice port that accepts 640.

===================== ====== =============================== ===================
Traffic               ID     Outstanding at most             Burst
===================== ====== =============================== ===================
Depth sectors         0      512 reads, fast grade 640       32 bytes, 1 beat
                             (sectors and raw together)
Raw depth tiles       0      as above                        64 bytes, 4 beats
Metadata fills        1      8 reads                         64 bytes, 1 beat
Pyramid lines         0      32 writes                       64 bytes, 1 beat
===================== ====== =============================== ===================

A0 and B0 sustain one clear or plane tile a cycle up to a read latency of
480 core cycles, the specification's worst case for an L2 miss to GDDR6
(426.7 ns). The fast grade does so up to 534 cycles of 0.8 ns, the same
time. Longer latencies are handled correctly at a lower rate.

4 Register ring
===============

The block is one node of the chip's register ring. Only one access may be
outstanding on the whole ring: the ring master sends a request only after the
response to the previous one has returned, or after a ring reset. A node
cannot hold back its input, so a second outstanding access can lose a packet.
The HOP field of a request selects the node (interface specification,
section 4).

5 Pin order
===========

The pin orders for both neighbours are written from the final layout by
``flow/pin_order.py``: ``doc/pins/south_l2.csv`` for the L2 slice (every
``axi_`` bit from west to east, with its layer and centre) and
``doc/pins/north_rop.csv`` for the ROP. ``axi_rdata`` runs in bit order
from west to east along the south edge, with bit k of ``axi_wdata`` beside
bit k of ``axi_rdata``, and the AXI4 channel controls sit in the middle of
the edge. No pin lies over a pair of line banks, so the south edge has no
pins from 14.0 to 61.8 um and from 445.8 to 493.6 um, and the north edge
none over the western pair. The ROP link pins lie along the north edge in
descriptor bit order.

6 Hand-off views
================

The views of each level are built from its final layout by ``make
handoff`` into ``build/handoff/a0/``, ``build/handoff/b0/``,
``build/handoff/b1/``, ``build/handoff/fast/``, ``build/handoff/d0/`` and
``build/handoff/d1/`` and are never committed (``make handoff-a0`` builds A0 alone). Each
corner's timing model and parasitics are written in a router session of
their own, so that no view carries another corner's delays. Release 1.5
is A0 as signed off in run 17 (commit ``7b50940``), B0 as signed off in
run 18 (commit ``0e1be4f``), the fast grade as signed off in run 22
(commit ``ef5dc13``), B1 as signed off in run 27 (commit ``71d3027``), D0
as signed off in run 31 (commit ``d49cca4``) and D1 as signed off in run
35 (commit ``d588791``), all six rebuilt byte for byte and signed off
again by the release run 36 (commit ``8f0ddc2``), so
``make handoff`` gives the released views. The files are listed below.

=================== ====================================================
View                File
=================== ====================================================
Routed database     ``ymir_hzb.odb``, and ``ymir_hzb.def`` for OpenROAD
GDS                 ``ymir_hzb.gds``
Abstract            ``ymir_hzb.lef``
Timing models       ``ymir_hzb_ss.lib``, ``ymir_hzb_tt.lib``, ``ymir_hzb_ff.lib``
Netlist             ``ymir_hzb.v`` (no taps, decap or fill)
Power netlist       ``ymir_hzb_pg.v`` (supplies, taps and decap)
Parasitics          ``ymir_hzb_ss.spef``, ``ymir_hzb_tt.spef``, ``ymir_hzb_ff.spef``
Constraints         ``ymir_hzb_func.sdc``, ``ymir_hzb_shift.sdc``
South pin order     ``pins/south_l2.csv``
North pin order     ``pins/north_rop.csv``
Spare-cell map      ``spare_map.csv`` (D0; D1's marks the taken spares)
Change list         ``changes.csv`` (D1 only, section 14)
Changed masks       ``masks.csv`` (D1 only, section 14)
Sign-off reports    ``reports/timing.rpt``, ``reports/ir.rpt``,
                    ``reports/power.rpt``
=================== ====================================================

The sign-off reports are written from the level's whole sign-off run
(``build/signoff/ymir_hzb``, ``build/signoff/ymir_hzb_b0``,
``build/signoff/ymir_hzb_b1``, ``build/signoff/ymir_hzb_fast``,
``build/signoff/ymir_hzb_d0`` and ``build/signoff/ymir_hzb_d1``, or the
folder that ``HANDOFF_A0_SIGNOFF``, ``HANDOFF_B0_SIGNOFF``,
``HANDOFF_B1_SIGNOFF``, ``HANDOFF_FAST_SIGNOFF``, ``HANDOFF_D0_SIGNOFF`` or
``HANDOFF_D1_SIGNOFF`` names), and make refuses a folder that holds no whole run that passed. The
timing report lists setup, hold and the other timing checks by mode and
corner, with port skew and clock-pin slew. The IR-drop report gives the
worst drop of each rail. The power report gives the workload power with
its parts, and its breakdown by cell class, by unit, by macro and by clock
gate, which reproduces the sign-off's total.

The timing models describe the functional mode. They are written from its
constraints without the driving cells, because the model would otherwise
count the input driver into every arc. Exceptions with ``-through`` or
``-to`` are left out of the models, so the scan outputs have clock-to-output
arcs there although the functional mode leaves them false. The SRAM macros
have a typical view only and carry their 10% derate at every corner.

The kit has one set of RC rules, so the three SPEF files hold the same
values, and the corners differ in their cells alone. The constraints are
written from the layout at the slow corner, with each port budget counted
from a named register clock pin, and need no helper script.

The abstract blocks every layer that the block uses (M1 to M7) over the
whole outline. The signal pins lie on M5 along the south and north edges and
on M6 along the west and east edges, and the supply pins are the M7 straps.

Each pin order lists one pin a row from west to east, with its direction,
layer and centre in um. Copies are committed under ``doc/pins/`` (D0's
under ``doc/pins/d0/``) and are held equal to a fresh build of each
revision by the sign-off run, so B0 keeps the pin order of A0.

7 Power
=======

The block's supply pins are its M7 straps, 0.544 um wide, one of each net
every 2.7 um along the strip, VDD and VSS 1.35 um apart, running the full
height of the core. The block uses no metal above M7. The chip must run its
own M8 straps east to west over every instance as below, and join each of
them to every M7 strap of its net that it crosses with a full V7 array.

================ ===========================================================
Item             Requirement
================ ===========================================================
Layer            M8, east to west, 1.6 um wide
Pitch            one VDD and one VSS strap every 21.6 um
Place            VDD at 9.2 + 21.6 k um and VSS at 12.4 + 21.6 k um above
                 the block's south edge (k = 0 to 3)
Crossings        one at each M7 strap of the net, each a V7 array over
                 the 0.544 x 1.6 um overlap
Drop at M8       the chip's own budget, on top of the block's 3%
================ ===========================================================

The block's 3% per rail is its drop from these crossings to the cells, and
the sign-off models each crossing as an ideal source
(``signoff/ymir_hzb.feeds.toml``, generated from the final layout by
``flow/feeds.py``). The drop of the chip's M8 and M9 from its bumps to the
crossings comes on top and is not part of the block's figure.

The table below gives each level's power at SS on the bench's workload
run, as the sign-off measures it from the final netlist with extracted
parasitics. It includes the specification's fixed power of each macro
(24.2 mW for the ten at 1.125 GHz, 26.92 mW at 1.25 GHz), and each
level's ``reports/power.rpt`` (section 6) breaks it down.

========== ============ ==========================
Level      Power        Sign-off run
========== ============ ==========================
A0         82.05 mW     run 17 (release 1.1)
B0         82.08 mW     run 18 (release 1.1)
Fast grade 66.99 mW     run 22 (release 1.2)
========== ============ ==========================

8 Clocks
========

Both clocks enter on the west edge and are balanced inside the block. The
chip must deliver each clock to its pin with the insertion delays below
taken into account, because the port budgets count from the mean arrival at
the block's registers. The routed means are the sign-off's on run 7 (run 9
is the same layout). The
range of arrivals and the port registers' spread come from ``make
port-skew`` on the same tree before routing.

=========== ======= ============== ============= ==========================
Clock       Corner  Mean (routed)  Tree stage    Port registers off mean
=========== ======= ============== ============= ==========================
core_clk    SS      343 ps         292 to 382 ps -7.2 to +5.7 ps
core_clk    FF      237 ps         194 to 247 ps -3.7 to +5.6 ps
ring_clk    SS      218 ps         233 to 268 ps -0.6 to +0.5 ps
ring_clk    FF      159 ps         171 to 198 ps -1.0 to +1.0 ps
=========== ======= ============== ============= ==========================

B0 keeps A0's tree, so both revisions have the same insertion delays. The
fast grade has a tree of the same design on its own placement. Its
figures, from run 14 in the same way, are given in the table below.

=========== ======= ============== ============= ==========================
Clock       Corner  Mean (routed)  Tree stage    Port registers off mean
=========== ======= ============== ============= ==========================
core_clk    SS      337 ps         288 to 381 ps -10.3 to +12.9 ps
core_clk    FF      234 ps         191 to 250 ps -4.9 to +9.9 ps
ring_clk    SS      234 ps         252 to 289 ps -0.4 to +1.0 ps
ring_clk    FF      167 ps         183 to 212 ps -0.3 to +2.2 ps
=========== ======= ============== ============= ==========================

9 Port budgets
==============

Each budget below is the neighbour's part of the core or ring clock period
at the block's pins. It is set as the input and output delay of the ports,
counted from the mean clock arrival at the block's registers, in every
corner. The block keeps the rest of the period.

=================================== ======= ============ =============
Ports                               Mode    Input        Output
=================================== ======= ============ =============
``axi_*``                           func    360 ps       360 ps
``rop_*``                           func    400 ps       400 ps
``ring_in_*``, ``ring_out_*``       func    2.0 ns       2.0 ns
every port                          shift   4.0 ns       4.0 ns
=================================== ======= ============ =============

Inputs are timed as driven by a BUFx4 and outputs as loaded by 5 fF. The
scan ports are timed in the shift mode alone, and the resets are
asynchronous inputs with no budget.

10 A0 and B0
============

B0 is the same design with the same ports, pin orders, outline, clock tree
and registers as A0. It differs only in being signed off at a hold
uncertainty of 10 ps (A0: 5 ps) and a maximum transition of 110 ps (A0:
150 ps), which an ECO on A0's routed database meets with added and resized
buffers and gates (B0 stepping plan). The chip may take either revision's
views without a change to its floorplan, power grid or clocks, and each
revision's timing models and parasitics come from its own layout.

11 Fast grade
=============

The fast grade ``ymir_hzb_fast`` runs ``core_clk`` at 1.25 GHz (0.800 ns)
for partitions with 20 Gb/s GDDR6. It has A0's ports, pin orders,
outline, power grid, feed points and clock tree design, so it takes A0's
place in the partition without a change to the floorplan, the M8 straps or
the ring. The differences that the chip must take into account are listed
below.

=========================== ===============================================
Item                        Fast grade
=========================== ===============================================
Core clock                  0.800 ns, 27 ps setup and 10 ps hold uncertainty
Workload power at SS        66.99 mW (release 1.2), 92.71 mW in release 1.1
ID 0 reads outstanding      up to 640 (section 3.2)
Full rate up to             534 core cycles of read latency (426.7 ns)
Port budgets                as A0 in absolute time (section 9)
Views                       ``make handoff-fast`` into ``build/handoff/fast/``
=========================== ===============================================

Its views are the same set as A0's (section 6), written from its own
layout and its generated constraints (``constraints/fast/``).

From release 1.2 each of the grade's macros is clocked only in the cycles
that enable it, through a clock gate at its clock pin (specification,
section 10.5). The block's ports, their timing and its function are
unchanged.

12 B1 stepping
==============

B1 is B0 with one more descriptor check: a descriptor whose pyramid range
overlaps its own depth or metadata range is rejected (interface
specification, section 2). It has B0's ports, pin orders, outline, power
grid, clock tree, registers, port budgets and throughput, and its views
take B0's place without a change to the partition. The table below lists
what B1 changes for the ROP and its driver.

=========================== ===============================================
Item                        B1
=========================== ===============================================
Self-overlapping command    rejected: status bit 6, bits 5 and 4 at 0, no
                            access, counted in COMMANDS and ERRORS (A0, B0
                            and the fast grade: undefined, must not be sent)
Touching ranges             accepted, as are depth and metadata ranges
                            that overlap each other
Largest surface             16384 NB + OFF(7) at most 2^32, at full width
                            4096 x 3928 tiles, and a larger one is rejected
                            (A0, B0 and the fast grade accept descriptors
                            up to 4096 x 4096 tiles, but must be sent no
                            larger surface than B1 builds)
Status encoding             unchanged; bit 6 does not tell an overlap from
                            a range that ends above 2^32
Views                       ``make handoff-b1`` into ``build/handoff/b1/``
=========================== ===============================================

A driver that places a surface's pyramid inside its own depth or metadata
allocation must move it before it runs on B1, and a driver that checks
descriptors before it sends them can take the rule from the interface
specification. A rejected command takes the 16 steps of its check and
makes no memory traffic. B1's timing views, parasitics and constraints
come from its own layout and B0's constraint files (``constraints/b0/``).

13 D0 derivative
================

D0 (``ymir_hzb_d0``) is B1's design laid out anew for the next chip's
narrower partition, at the same height in a strip 22% shorter (Ymir-HZB D0
derivative, section 1). Its ports, port names, function, registers, port
budgets and throughput are B1's, so the L2 slice, the ROP and the driver
treat it as B1 (section 12). The table below lists what the partition must
take into account.

=========== ==================================================================
Item        D0
=========== ==================================================================
Outline     die 396.036 x 86.4 um (34,217.5 um2), core 393.876 x 84.24 um,
            4.6:1
Pins        A0's sides, and A0's order along each edge at new positions, in
            ``doc/pins/d0/south_l2.csv`` and ``doc/pins/d0/north_rop.csv``
South edge  1,185 pins on M5 from 2.988 to 13.98, 61.692 to 334.38 and
            382.092 to 393.036 um, none over the bank pairs
North edge  140 ROP pins on M5, 40 to 250 um from the core's west edge
Feed points the chip's M8 straps of section 7, which cross D0 at 580 VDD and
            580 VSS points (``signoff/ymir_hzb_d0.feeds.toml``)
Clocks      A0's tree design on a shorter trunk, with an insertion budget of
            303 ps at SS
Scan        eight chains as in A0, holding 172 spare flops beside B1's flops
Views       ``make handoff-d0`` into ``build/handoff/d0/``, with the
            spare-cell map
=========== ==================================================================

The M7 straps and the M8 requirement of section 7 are unchanged, and only
the number of crossings falls with the width. The feed file is written from
D0's final layout and held equal to it by the sign-off run. D0's sign-off
(run 31) measured an IR drop of 1.46% on VDD and 1.44% on VSS against the
block's 3% per rail, a mean core clock arrival of 301.2 ps at SS and a
workload power of 81.33 mW at SS.

D0's views are the set of section 6, written from its own layout with
B0's constraint files (``constraints/b0/``). The spare-cell map
``spare_map.csv`` lists one spare cell a row with its ``cluster``,
``cell``, ``master``, ``x_um``, ``y_um``, ``orient`` and ``tie_net``, and
for a spare flop its ``clock``, ``chain`` and ``position``, for
the metal-only stepping D1 that may follow D0 and change V1 and the layers
above it alone.

14 D1 stepping
==============

D1 (``ymir_hzb_d1``) is D0 with a metal-only change: every cell, tap, fill
and M1 shape of D0 stays, and V1, M2, V2, M3, V3 and M4 are new masks
(Ymir-HZB D1 stepping, section 4). Its ports, pins and their order, outline,
power grid and feed points, clock tree, scan chains, port budgets and
throughput are D0's, and its views take D0's place in the partition. The
table below lists what D1 changes for the ROP's driver and software.

=========================== ===============================================
Item                        D1
=========================== ===============================================
ID                          0x485A4202 (D0, B1 and earlier: 0x485A4201)
STATUS bit 4 (REJECTED)     1 once a completion with status bit 6 has been
                            accepted on ``rop_done``, until a CONTROL
                            write with bit 0 or a core reset; ring reset
                            leaves it (D0: reads 0)
CONTROL bit 0               clears the six counters and STATUS bit 4
                            together
Clear and rejection         bit 4 and ERRORS' count of rejections agree
                            after any mix of the two
Completion status           unchanged; ``rop_done_status`` as in D0
Views                       ``make handoff-d1`` into ``build/handoff/d1/``,
                            with the change list, the changed masks and the
                            spare-cell map with the taken spares marked
=========================== ===============================================

Software that waits for STATUS to read 0 before it sends the next command
must mask bit 4 on D1, since the bit stays set after a rejection. An idle
block reads bits 1:0 at 0. Bit 4 has a meaning only where ID reads
0x485A4202, and a driver that also runs on D0 or B1 reads ID first. The
only way to clear bit 4 without a core reset also clears the counters, so
software that keeps running counts reads them before the clear. D1's timing
models, abstract, parasitics and constraints come from its own layout with
D0's constraint files, so the partition takes D1's views in place of D0's
(the new wires load one register output of the command unit, whose port
path to ``rop_done_status[6]`` is timed in D1's views). The masks below V1
are D0's, whose digests ``eco/d0_released.toml`` holds, and ``masks.csv``
in the hand-off lists every layer with its state.
