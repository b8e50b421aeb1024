.. ----------------------------------------------------------------
.. d1.rst  D1 stepping: metal-only fix on D0's spare cells
.. ----------------------------------------------------------------

=====================
Ymir-HZB D1 stepping
=====================

1 Design
========

D1 (level ``ymir_hzb_d1``) is the first stepping of D0 with frozen base
layers. Every cell, tap and fill of D0's routed layout and every M1 shape
stay, and only V1 and the layers above it change, so the stepping costs new
masks from V1 up and none below. It makes two changes in the register block.
STATUS bit 4 (REJECTED) becomes a sticky flag that tells software that a
descriptor was rejected, which ERRORS alone can't, since ERRORS counts a
command with any of status bits 6 to 4. ID reads 0x485A4202, so that software
can tell D1 from D0, B1 and earlier, where bit 4 reads 0. Every other
behavior, the ports, the pins and their order, the clocks, the modes and the
throughput are D0's.

The RTL change is ``eco/d1_rtl.patch``, applied to a copy after B1's patch.
The bench and model changes are ``eco/d1_tb.patch`` and
``eco/d1_model.patch``, applied after B1's locked bench parts, with D1's case
files in ``tests/cases/d1``. D0 and every earlier level build exactly as
released. The sign-off configuration ``signoff/ymir_hzb_d1.toml`` includes
D0's locked limits and D0's feed points, since the grid does not change.

2 Function
==========

2.1 Rejection flag
------------------

The flag is set when a completion whose status has bit 6 set is accepted on
``rop_done`` (``rop_done_valid`` and ``rop_done_ready`` high at one rising
edge of ``core_clk``). A completion that waits with ``rop_done_ready`` low
does not set it, and neither does a completion with a read or write error
alone (status bit 4 or 5). The flag is cleared by core reset and by a write
to CONTROL with bit 0 set, which also clears the six counters. A write to
CONTROL with bit 0 at 0 leaves it. Ring reset does not change it.

The flag moves at the clock edges at which ERRORS moves. For a completion
accepted at the edge that ends core cycle t, ERRORS counts and the flag is
set at the edge that ends cycle t + 3, so both read the new value from cycle
t + 4. A clear acts on both at the edge after the cycle in which the register
block performs the write. When a clear and a rejection's count fall on one
edge, the clear wins, as for every counter (interface, section 6): the
rejection is lost from the flag as from ERRORS. After any mix of rejected
completions and clears, STATUS bit 4 is therefore 1 exactly when ERRORS has
counted a rejected completion since the last clear or core reset. This is
the rule as seen at the ports, where the ring crossing hides the core cycle
of a write. The clear that meets a rejection on one edge is performed two
cycles after the completion is accepted, and a clear performed in the cycle
of the acceptance itself acts before the count, so that ERRORS and the flag
both read 1 afterwards.

The rules are given in the table below.

=============================================== ===============================
Event                                           STATUS bit 4 afterwards
=============================================== ===============================
Core reset                                      0, also in the first cycle after
                                                the reset ends
Rejected completion held by ``rop_done_ready``  Unchanged while it waits
Rejected completion accepted                    1 from the fourth cycle after
Completion with status bit 4 or 5 alone         Unchanged
CONTROL write, bit 0 set                        0
CONTROL write, bit 0 clear                      Unchanged
Clear and rejection counted at one edge         0, and ERRORS 0
Ring reset                                      Unchanged
=============================================== ===============================

2.2 Identification
------------------

ID reads 0x485A4202. Only bits 1:0 differ from D0 and B1 (0x485A4201).

3 RTL change
============

The flag and a delay line of three stages are written as registers without
reset on the ungated core clock, because they are spare flops of D0's layout,
which have no reset pin and hang on the ungated clock. Reset, clear and hold
are logic in front of D:

* ``reject_delay`` shifts status bit 6 of the completion on offer
  (``rop_done_status[6]``, a register output of the command unit) by one
  stage a cycle.
* ``rejected`` loads ``~(rst | count_reset) & (rejected | (count_up[1] &
  reject_delay[2]))``, where ``count_up[1]`` is the registered ERRORS
  increment and ``count_reset`` the registered counter clear.

Every term of the set and clear comes from a register of D0, so the flag's
flop is no port register and its clock arrival is not bound by the port
window. The STATUS read mux gains bit 4 and the ID constant changes. The
register block gains one input, ``done_reject``, which the top connects to
``rop_done_status[6]``.

4 Metal-only change
===================

4.1 Rule
--------

Every cell pin of the kit is an M1 shape reached by a V1 via, D0's router
drew signals on M2 to M7 only, and a spare's output drives no net in D0. D1
therefore changes V1 and the layers above it and keeps every cell, tap and
fill of D0 in place, with no cell added, removed, resized or moved. Only the
nets whose connections change are routed again, on M2 to M4, so that the new
masks are V1, M2, V2, M3, V3 and M4. Every other net keeps D0's wires text
for text.

4.2 Released base
-----------------

No routed database is committed, so ``make d1`` rebuilds D0 before the ECO.
A tool version or thread count that moved one cell of the register block by
a site would put D1's vias on rebuilt pins that the wafers' base masks do
not have (design review, R26). The digests of D0's released final DEF
(``2cde9110...``) and of each GDS layer up to M1 are committed in
``eco/d0_released.toml``, and ``make d1-base`` stops the build when the
rebuilt D0 differs from them. A layer's digest is taken over the GDS
hierarchy (each cell's shapes on the layer and its placed children), so it
does not depend on the order in which the file was written. D0 reproduces
these digests with the tool versions of ``tools/README.rst`` at eight
threads. On a mismatch the build stays stopped until that toolchain is
restored, since no other D0 matches the wafers.

4.3 Spares taken
----------------

The ECO script ``eco/d1_eco.py`` reads D0's final DEF, finds the spare
clusters by their instance names and takes the free spares of the clusters
nearest the status flop of the command unit (cluster 34), the ERRORS
increment flop (cluster 37) and the read-data flops of the register block
(cluster 38). The one long wire, from cluster 34 to cluster 38, is cut by a
buffer in each cluster on the way (35, 36 and 37), so that no stretch is
longer than 40 um. The spares taken are given in the table below.

======= ============================ =============== ==================================================
Cluster Spare                        Role            Function
======= ============================ =============== ==================================================
34      ``spare_34_invx2_0``         reject_in       status bit 6 on offer, from the flop's QN
34      ``spare_34_core_flop_0``     reject_0        ``reject_delay[0]``
34      ``spare_34_invx2_1``         reject_0_out    drives the long wire
35-37   ``spare_3[567]_bufx2_0``     reject_0_far    relay buffers of the long wire
38      ``spare_38_core_flop_0``     reject_1        ``reject_delay[1]``
38      ``spare_38_invx2_0``         reject_1_out    true value for the next stage
38      ``spare_38_core_flop_1``     reject_2        ``reject_delay[2]``
37      ``spare_37_bufx2_1``         count_copy      ``count_up[1]`` (inverted) towards cluster 38
38      ``spare_38_nor2x1_0``        reject_set      ``count_up[1] & reject_delay[2]``
38      ``spare_38_ao22x1_0``        flag_next       ``~(rst | count_reset) & (rejected | set)``
38      ``spare_38_core_flop_2``     flag            ``rejected``
38      ``spare_38_invx2_1``         flag_out        true value of the flag
38      ``spare_38_nand2x1_0``       status_sel      ``~(rejected & read)``
38      ``spare_38_oai21x1_0``       read_4          read value of bit 4 with STATUS bit 4
38      ``spare_38_nor2x1_1``        id_bit_1_n      read value of bit 1 with the ID term
38      ``spare_38_invx2_2``         id_bit_1        its true value
======= ============================ =============== ==================================================

The script connects them to nets of D0's final netlist by name and first
checks each tapped net against its driver and its known loads. The terms
taken from D0 are the address decodes ``xaddr == 0`` and ``xaddr != 1``,
the read qualifier of the read mux (a read access with no write and no
access in core reset), the counters' run term ``~(rst | count_reset)``, the
inverted ERRORS increment, and the read values of bits 1 and 4 before their
last gate. Three pins of existing cells move: the ID term of bit 0 leaves
its OR gate, whose input is tied to cluster 38's tie net, and the AO32 gates
of read-data bits 1 and 4 take the new read values. The inverter that drove
the old read value of bit 4 is left with its output unconnected.

Each pin that the script cuts or joins is checked to carry no M1 wire
(design review, R27). The taken spare flops keep their clock pins on the
tree, their scan inputs and outputs and their places in the chains, so the
chains keep their lengths and orders. The flag's flop and the delay line are
no port registers, since every term in front of them is registered in D0
(design review, R28).

The change list ``changes.csv`` gives each spare taken, its old tie and its
new connections, each moved pin and the net taken off. The spare-cell map of
D1 marks the taken spares with their roles (``used_as``), so that a later
stepping knows what is left.

4.4 Routing
-----------

The router moves the neighbours of the nets that it routes, whatever their
wire type, so D1's nets are routed in a scratch layout in which every other
signal net is a special net drawn as fixed rectangles and vias
(``eco/d1_scratch.py hold``). The changed nets, with the five tie nets that
lose loads, are routed there on M2 to M4, and their wires are spliced into
D0's DEF (``eco/d1_scratch.py splice``). The splice fails when any other net
of the result differs from D0's text, when a spliced net uses a layer above
M4, or when the DEF differs from D0's ahead of its nets. No net outside the
change list is rerouted.

5 Masks
=======

``make d1-masks`` compares D1's GDS with D0's layer by layer as merged,
flattened geometry and writes the list of changed masks (``masks.csv``). It
fails when any layer up to M1 differs. A new V1 via adds an M1 enclosure
that lies inside the cell pin's M1 shape, so M1 stays the same as merged
geometry.

The sign-off's frozen check reads a via as a shape on each of its layers,
so the V1 vias that D1 adds to or takes off cell pins count against M1. The
nets that D1 connects anew are listed under the check's exceptions with
that reason, and the merged-geometry comparison above stands for M1.

6 Timing of the new paths
=========================

Every new path starts and ends at a register of the core clock. The delay
line's three stages and the flag are timed like any register, and the read
terms enter read-data bits 1 and 4 one gate (bit 1) or two gates (bit 4)
ahead of their AO32 gates. The table below gives the tightest path through
each group of D1's nets on D1's final layout, from the D1 stage's report of
paths through the rerouted nets (``reports/d1_nets.rpt``, the router's
extraction, hold at the fast corner with 10 ps of uncertainty).

=========================================== ============ ============
Paths through                               Setup, SS    Hold, FF
=========================================== ============ ============
Address terms to read-data bits 1 and 4     +125.7 ps    +74.5 ps
Delay line, stage to stage                  +403.5 ps    +31.6 ps
Flag set, hold and clear terms to its D     +457.6 ps    +44.0 ps
Status flop's QN to ``rop_done_status[6]``  +272.8 ps    --
Spare flops' QN to the next scan input      --           +19.2 ps
=========================================== ============ ============

The shortest new path, from ``reject_1`` through one inverter to
``reject_2``, meets hold with 31.6 ps to spare, so no hold buffer was
needed. The scan paths out of the taken flops keep D0's wires to the next
scan input and gain only the new loads. The one long wire, from cluster 34
to cluster 38, read 178 ps of transition at its end with one INVx2 in the
first layout and 115 ps with one relay half way. With a buffer in each
cluster on the way no stretch is longer than 40 um, and every net of D1
stays under the 110 ps limit. The spares left for a later mend are every
spare of clusters 34 to 37 not in the table of section 4.3 and, in
cluster 38, three BUFx2, two AOI21, one OAI21, one AOI22, one XOR2 and one
core flop.

7 Proofs
========

Three proofs cover the change.

* The patched RTL equals B1's patched RTL with ID bits 1:0 on ID reads and
  STATUS bit 4 on STATUS reads masked to 0 in both, which shows that
  nothing else changed (``make d1-equiv-masked``). Three planted changes
  elsewhere (a SCRATCH bit, the ID bit next to the mask, the input of the
  ERRORS count) are each found (``d1-equiv-masked-bad``).
* D1's final netlist is compared with the patched RTL by the sign-off's
  equivalence check, register by register with the scan enable at 0, and
  the taken spare flops pair with ``reject_delay`` and ``rejected``.
* The direct proof of D1's final netlist by the project's equivalence tool
  ends with no answer, as D0's does, because the registers behind the
  clock tree's copies of the clock gates find no partner. The chain of the
  D1 plan stands in (``make d1-equiv-chain``): D1's synthesized netlist
  against its RTL; D1's final netlist against D0's with the new logic's
  inputs held inactive (the ID-row select and the flag at 0, the taken
  flops' D tied as in D0), so that every output is compared and no output
  of the new logic is held (design review, R25); the new cones in D1's
  netlist, from registers and ports to the taken flops' D pins and to
  read-data bits 0, 1 and 4, against the same cones of the synthesized
  RTL; and D0's released links. Each link finds its planted wrong
  connection (``d1-equiv-chain-bad``), the flag's set term taken from
  ``rop_done_valid`` among them. D0's link from the final netlist to the
  placed one gives no answer on its planted fault from any power-up, so
  it does not pass it, and finds it once both resets are named.

8 Verification
==============

D1's bench is B1's locked bench with ``eco/d1_tb.patch``, and D1's model is
B1's with ``eco/d1_model.patch``. Every register check expects ID
0x485A4202, and STATUS is expected to read 0x10 wherever a rejected command
has been counted since the last clear or core reset. The ring run takes
``tests/cases/d1``, which holds B1's ring commands unchanged beside the D1
groups listed below, so the design keeps B1's twelve runs.

================ =============================================================
Group            Check
================ =============================================================
``flag_hold``    a write-error completion taken, a rejection behind it held
                 off by ``rop_done_ready``: bit 4 reads 0 while ERRORS is 1,
                 then 1 with ERRORS at 2 once it is taken
``flag_after``   a rejection taken with a read error held behind it: bit 4
                 reads 1
``flag_alone``   read error, write error and both, taken back to back: bit 4
                 reads 0 with ERRORS at 3
``flag_control`` CONTROL writes of 0xFFFFFFFE and 0, and writes to STATUS
                 and ERRORS, leave the flag; CONTROL writes of 1 and
                 0xFFFFFFFF clear it
``flag_ring``    after a ring reset, STATUS read at the first edge that the
                 ring master may send still reads 0x10
``flag_core``    core reset after a counted rejection, during a held one,
                 one cycle after one is taken, and with a ring reset; STATUS
                 read from the first ring edge after ``core_rst_n`` rises
                 reads 0
``flag_stream``  ten mixed completions under random ready, bit 4 checked on
                 every read
``flag_sweep``   52 acceptances one core cycle apart around a clearing
                 CONTROL write: bit 4 follows ERRORS' count in each, with
                 exactly one change from lost to counted
================ =============================================================

Fourteen planted mutants of the change (``tests/cases/d1_mutants``: the ID
bits, bit 4's position, the delay one stage short and long, the set term
from the completion on offer, from ``rop_done_valid`` and from bit 5, the
clear dropped, late and taken from any CONTROL write, the set winning over
the clear, the core reset dropped and a ring reset clearing the flag) are
each caught by a run (``make d1-mutants``). The sign-off's mutants are drawn
in the register block and the modules that the check can't keep out.
