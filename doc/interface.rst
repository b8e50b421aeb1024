.. ----------------------------------------------------------------
.. interface.rst  Ports, registers and ordering rules of Ymir-HZB
.. ----------------------------------------------------------------

===================================
Ymir-HZB interface specification
===================================

1 Ports
=======

All ports belong to one of five interfaces. Every data and valid input is
registered next to its pin, and every output leaves a register next to its
pin. The ROP link and AXI4 ports are timed by ``core_clk``, the ring ports by
``ring_clk``.

1.1 Clocks, resets and test
---------------------------

The table below lists the clock, reset and scan ports.

============== ===== ===== ==========================================================
Port           Dir   Width Function
============== ===== ===== ==========================================================
``core_clk``   in    1     Core clock, 1.125 GHz in ``func``, 100 MHz in ``shift``
``ring_clk``   in    1     Register ring clock, 250 MHz in ``func``, 100 MHz in ``shift``
``core_rst_n`` in    1     Partition reset, active low, asynchronous assertion
``ring_rst_n`` in    1     Ring reset, active low, asynchronous assertion
``scan_en``    in    1     Scan shift enable, 0 in ``func``
``scan_in``    in    8     Scan chain inputs, chain 7 on ``ring_clk``, 0 to 6 on ``core_clk``
``scan_out``   out   8     Scan chain outputs
============== ===== ===== ==========================================================

1.2 ROP link
------------

The ROP link carries build commands in and completions out. Both directions
are valid/ready handshakes, and a transfer takes place in each cycle in which
valid and ready are both high. In both directions a valid, once high, stays
high with its payload until the transfer.

A queue entry is freed only when its completion is taken on ``rop_done``, so
with two commands queued ``rop_cmd_ready`` stays low until a completion is
taken. ``rop_done_ready`` must therefore not wait for ``rop_cmd_ready``.

=================== ===== ===== ==============================================
Port                Dir   Width Function
=================== ===== ===== ==============================================
``rop_cmd_valid``   in    1     Descriptor valid
``rop_cmd_ready``   out   1     Descriptor accepted when high with valid
``rop_cmd_desc``    in    128   Build descriptor (section 2)
``rop_done_valid``  out   1     Completion valid
``rop_done_ready``  in    1     Completion accepted when high with valid
``rop_done_status`` out   8     Completion status (section 3)
=================== ===== ===== ==============================================

1.3 AXI4 master
---------------

The block is an AXI4 master with 512-bit data and 32-bit addresses. Every
burst is INCR and aligned to its own size: single-beat reads and writes to
their size, and four-beat raw reads to one 256-byte tile. Signals of AXI4 that
never change are not ports; their values are listed in the integration notes.

=================== ===== ===== ================================================
Port                Dir   Width Function
=================== ===== ===== ================================================
``axi_awvalid``     out   1     Write address valid
``axi_awready``     in    1     Write address ready
``axi_awaddr``      out   32    Line address, 64-byte aligned
``axi_wvalid``      out   1     Write data valid
``axi_wready``      in    1     Write data ready
``axi_wdata``       out   512   Line data, byte i on bits 8i+7 to 8i
``axi_wstrb``       out   64    Byte strobes
``axi_bvalid``      in    1     Write response valid
``axi_bready``      out   1     Write response ready
``axi_bresp``       in    2     Write response, OKAY (0) or an error (2, 3)
``axi_arvalid``     out   1     Read address valid
``axi_arready``     in    1     Read address ready
``axi_araddr``      out   32    Read address
``axi_arid``        out   4     0 for depth reads, 1 for metadata fills
``axi_arlen``       out   8     0 for sector and fill reads, 3 for raw tiles
``axi_arsize``      out   3     5 (32 bytes) for sectors, 6 (64 bytes) otherwise
``axi_rvalid``      in    1     Read data valid
``axi_rready``      out   1     Read data ready
``axi_rdata``       in    512   Read data
``axi_rid``         in    4     Read ID; bit 0 selects depth (0) or metadata (1)
``axi_rresp``       in    2     Read response, OKAY (0) or an error (2, 3)
=================== ===== ===== ================================================

Bits 3 to 1 of ``axi_arid`` are always 0. Bit 1 of ``axi_rresp`` marks an
error, so both SLVERR and DECERR count as errors and EXOKAY (1) counts as
OKAY. The block counts the beats of each burst and does not read RLAST.

1.4 Register ring
-----------------

================== ===== ===== ==================================================
Port               Dir   Width Function
================== ===== ===== ==================================================
``ring_in_valid``  in    1     Ring word valid from the previous node
``ring_in_data``   in    32    Ring word from the previous node
``ring_out_valid`` out   1     Ring word valid to the next node
``ring_out_data``  out   32    Ring word to the next node
================== ===== ===== ==================================================

2 Build descriptor
==================

A descriptor is 128 bits. Addresses are byte addresses divided by their
alignment.

=========== ======== ================================================================
Bits        Field    Meaning
=========== ======== ================================================================
19:0        DEPTH    Depth surface base, address bits 31:12 (4 KB aligned)
45:20       META     Metadata base, address bits 31:6 (64-byte aligned)
65:46       PYR      Pyramid base, address bits 31:12 (4 KB aligned)
77:66       WIDTH    Surface width in tiles minus one (1 to 4096 tiles)
89:78       HEIGHT   Surface height in tiles minus one (1 to 4096 tiles)
121:90      CLEAR    Clear value, FP32
125:122     TAG      Command tag, returned in the status
127:126     --       Reserved, ignored
=========== ======== ================================================================

A descriptor is rejected when any of its three ranges (plan, section 4) ends
above 2^32. A rejected descriptor completes with status bit 6 set and issues
no access.

B1 only: a descriptor is also rejected when its pyramid range overlaps its
depth range or its metadata range. The ranges are taken as half-open byte
ranges, so ranges that only touch are accepted, and depth and metadata may
overlap each other. A descriptor that is both out of range and overlapping
completes with the same status. Because a pyramid must then lie beside its
depth range below 2^32, B1 builds a surface only where 16384 NB + OFF(7) is
at most 2^32: at full width, up to 4096 x 3928 tiles (B1 plan, section 2).

3 Completion status
===================

The completion of each command carries the status below. Commands complete
in the order in which their descriptors were accepted.

====== =================================================================
Bits   Meaning
====== =================================================================
3:0    Command tag from the descriptor
4      Read error: a depth read or metadata fill of this command failed
5      Write error: a pyramid write of this command failed
6      Descriptor rejected, no access made
7      Reserved, 0
====== =================================================================

``rop_done_valid`` rises only after every pyramid write of the command has
received its response on B. A descriptor with bit 6 set has bits 5 and 4 at
0.

4 Register ring protocol
========================

The ring carries packets of two words, sent in two consecutive cycles with
``ring_in_valid`` high. At least one idle cycle separates packets. The first
word is the header and the second the data. Every node passes a packet that
is not its own to ``ring_out`` unchanged except for the hop count. Both ring
ports are registered, so a word presented at ``ring_in`` appears at
``ring_out`` two ``ring_clk`` edges later.

Only one access may be outstanding on the whole ring. The ring master sends a
request only after the response to the previous request has returned to it,
or after a ring reset. A node has no means to hold back ``ring_in``, so a
second outstanding access is a protocol error with an undefined outcome.

The header fields are given in the table below.

====== ========= ===========================================================
Bits   Field     Meaning
====== ========= ===========================================================
31     RESP      0 for a request, 1 for a response
30     WRITE     1 for a write, 0 for a read
29     ERROR     Response only: the access failed
28:26  HOP       Request only: nodes still to pass before the target
25:12  --        Reserved, sent as 0, returned as 0
11:2   ADDR      Register word address
1:0    --        Reserved, 0
====== ========= ===========================================================

A node that receives a request with HOP not 0 passes it on with HOP reduced
by one. A node that receives a request with HOP equal to 0 takes both words,
sends nothing in their place, performs the access and then sends a response
packet. The response header has RESP set, WRITE and ADDR copied from the
request, ERROR as the result and HOP and the reserved bits at 0. The response
data is the read data, or 0 for a write or an error. A node passes every
response packet on unchanged.

The ``ring_clk`` cycles of an access are numbered from the cycle in which its
request header is at ``ring_in`` (cycle 0), so its data word is at ``ring_in``
in cycle 1. In ``func`` the response header is at ``ring_out`` in cycle 8 and
the response data in cycle 9, seven cycles after the request's data word,
whatever the phase of ``core_clk``. An access that fails on a core reset can
be answered earlier, with its header at ``ring_out`` in cycle 4 at the
soonest.

An access fails, with ERROR set, when its address is not in the register map,
and then changes no register.

The ring side sees ``core_rst_n`` through a two-flop synchronizer that
samples it at the end of every ``ring_clk`` cycle. An access fails when
``core_rst_n`` is low at the end of any of its cycles 0 to 5. It therefore
also fails when ``core_rst_n`` rises after the end of cycle 0, even when the
core domain has left reset before the request would reach it. An access is
answered OK when ``core_rst_n`` falls after the end of cycle 5, less than two
cycles before the response header. The core has then performed the access
before the reset, so a read returns the value from before the reset, and a
write has taken effect before the reset clears the register. Whatever the
response, the reset leaves every register at its reset value. The reset
reaches the synchronizer through a path of up to one ``core_clk`` period, so
a reset edge within one ``core_clk`` period of the end of cycle 0 or of cycle
5 can count on either side of it.

A ring reset ends the access on the ring side. No response is sent when
``ring_rst_n`` falls before the response header has reached ``ring_out``, and
a reset that falls in cycle 8 cuts the response after its header. The core
performs a request that it sees before it sees the ring reset, so the access
may or may not have been performed. The ring side raises its request to the
core at the end of cycle 3. The access has not been performed when
``ring_rst_n`` falls one ``core_clk`` period or more before that edge, and has
been performed when it falls two ``core_clk`` periods or more after it. In
between, either can happen, depending on the phase of ``core_clk``.

5 Registers
===========

The registers lie in the core domain and are reached over the ring. All are
32 bits wide and cleared by ``core_rst_n``.

======= ============ ====== ==================================================
Address Name         Access Content
======= ============ ====== ==================================================
0x000   ID           RO     0x485A4201
0x004   STATUS       RO     bit 0 walking, bit 1 busy, bits 3:2 queued commands
0x008   COMMANDS     RO     Commands completed
0x00C   ERRORS       RO     Commands completed with any status bit 6 to 4 set
0x010   TILES        RO     Tiles of the surface walked (present tiles)
0x014   CLEAR_TILES  RO     Tiles classified clear
0x018   PLANE_TILES  RO     Tiles classified as one or two planes
0x01C   RAW_TILES    RO     Tiles classified raw
0x020   SCRATCH      RW     Free for software
0x024   CONTROL      WO     Bit 0: write 1 to clear the six counters; reads 0
0x000   ID           RO     D1 only: 0x485A4202
0x004   STATUS       RO     D1 only: bit 4 rejected (sticky), bits 3:0 as above
0x024   CONTROL      WO     D1 only: bit 0 also clears STATUS bit 4
======= ============ ====== ==================================================

A write to a read-only register (ID, STATUS and the six counters) is answered
OK and changes nothing. STATUS bits that are not listed read 0 (bits 31:4,
and bits 31:5 on D1), and a write to CONTROL ignores bits 31:1.

STATUS bit 0 is high from the end of a command's descriptor check until the
command's last line has been handed to the write path. It therefore stays
high while lines wait for a full write path, but does not wait for the write
responses. Bit 1 is high while any accepted command has not completed on
``rop_done``, and bits 3:2 give the number of accepted commands that have not
completed (0 to 2).

The counters wrap at 2^32. COMMANDS and ERRORS count a command when its
completion is accepted on ``rop_done``. TILES and the three class counters
count a tile when its class is passed to the fetch unit (lookup stage S4,
plan, section 5.2). A tile that hits a line with its error flag counts in
TILES only, and a tile whose depth read fails counts in its class. For a
completion accepted or a class passed in ``core_clk`` cycle t, the counter
steps at the edge that ends cycle t + 3 and reads the new value from cycle
t + 4. TILES and the class counter of a tile step at the same edge, so a
clear never separates them.

D1 only: STATUS bit 4 is set when a completion with status bit 6 is
accepted on ``rop_done`` and stays set until a CONTROL write with bit 0 or a
core reset clears it. It moves at the clock edges at which ERRORS counts and
clears, so after any mix of rejected completions and clears it is 1 exactly
when ERRORS has counted a rejected completion since the last clear or core
reset. Ring reset leaves it (D1 stepping specification, section 2).

6 Outcome where requests meet
=============================

The rules below settle every case in which two requests can meet on one
address or resource.

==================================== ======================================================
Case                                 Outcome
==================================== ======================================================
Fill and lookup in one cycle         Never. A fill takes an issue slot and writes the tags
                                     and line banks in that slot's own cycles.
Replacement and lookups in flight    The victim is the set's least recently filled way.
                                     Lookups wait until their line is filled, and a line
                                     is at least 192 lines behind the walker when it is
                                     replaced, so no lookup in flight or waiting reads it.
Two commands on one surface          The second command starts its walk only when the
                                     first has handed all its lines to the write path. Its
                                     reads may pass the first command's writes still
                                     waiting on B, so the ROP must not send a command
                                     that reads what the previous one writes.
A command that writes what it reads  In A0, B0 and the fast grade its depth or metadata
                                     reads may pass its own pyramid writes still waiting
                                     on B, so its result is undefined and the ROP must
                                     not send it. B1 rejects it (section 2).
Overlapping commands and errors      Each of the two command slots keeps its own error
                                     bits, and every read and write carries its slot.
Counter clear and increment          Clear wins; the increment of that cycle is lost.
Clear and rejection flag (D1)        The flag follows ERRORS: a rejection whose count
                                     a clear wins over is lost from both.
Register access in core reset        ERROR, or OK for an access that the core performed
                                     before the reset, as section 4 gives.
Register access in ring reset        The ring node ignores ``ring_in`` and holds
                                     ``ring_out_valid`` low. An access in progress gets no
                                     response and may or may not have been performed
                                     (section 4).
Descriptor at the reset edge         A transfer in the cycle in which ``core_rst_n``
                                     falls may or may not be taken; the ROP link's far
                                     side is reset together with the block, so neither
                                     side keeps it.
==================================== ======================================================

7 Resets
========

``core_rst_n`` resets the whole core domain. The L2 slice's AXI4 port and the
far side of the ROP link share it, so no transaction survives it. While the
core domain is in reset, ``rop_cmd_ready``, ``axi_rready``, ``axi_bready``,
``rop_done_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` are
low. ``ring_rst_n`` resets the ring node and the ring side of the register
crossing. While it is asserted ``ring_out_valid`` is low and ``ring_in_valid``
is ignored.

A reset of one domain alone leaves the other domain working. A register
access in progress at either reset has the outcomes of section 4.

Each reset must be held low for at least 16 ns while both clocks run, which
is four ``ring_clk`` cycles in ``func`` (plan, section 3.3). The first
transfer after a reset may come in the first cycle after the reset's
synchronized release, which is the third rising edge of the domain's clock
after the port rises.
