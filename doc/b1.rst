.. ----------------------------------------------------------------
.. b1.rst  B1 stepping: overlap rejection by functional ECO
.. ----------------------------------------------------------------

=========================
Ymir-HZB B1 stepping plan
=========================

1 Scope
=======

A command whose pyramid range overlaps its own depth or metadata range
reads what it writes. Its depth reads can pass its own pyramid writes that
still wait for their responses on B, so its result depends on the L2
slice's timing, and the interface specification leaves it undefined. The
B1 stepping rejects such a descriptor, as it rejects a descriptor whose
ranges end above 2^32. Every other behavior, the ports, the pin order,
the registers and the throughput are B0's.

B1 is built the way a late functional change is built on a taped-out
database: as an ECO on B0's routed and filled layout, level
``ymir_hzb_b1``. The RTL of A0 and B0 stays frozen, and the change is the
patch ``eco/b1_rtl.patch``, which the build applies to a copy. A0, B0 and
the fast grade are built and verified exactly as released.

2 Function
==========

2.1 Rejection rule
------------------

The rule is stated in the interface specification, section 2, over the
ranges of the descriptor checks (plan, section 4). Two half-open ranges
[a, b) and [c, d) overlap when a < d and c < b. A rejected descriptor
completes like an out-of-range one: status bit 6 set, bits 5 and 4 at 0,
no access, in order behind any command ahead of it, and counted in
COMMANDS and ERRORS. Status bit 6 does not tell the two causes apart.

Depth and pyramid ranges start on a 4 KB page and the metadata range on a
64-byte line, and every range length is a multiple of 64 bytes. The
smallest overlap that a descriptor can hold is therefore 4 KB where the
pyramid's start meets the depth range's end, and 64 bytes at the other
three range ends. For example, a surface of 32 x 192 tiles (NB = 96) has
OFF(7) = 65,600 bytes, so with PYR = 0 and DEPTH = 16 its pyramid
overlaps the first 64 bytes of its depth range and is rejected. The depth
range is always longer than the pyramid, and the pyramid longer than the
metadata range, so only the pyramid can lie inside the depth range and
only the metadata range inside the pyramid.

2.2 Largest buildable surface
-----------------------------

A0, B0 and the fast grade accept descriptors up to 4096 x 4096 tiles,
whose depth range is all 2^32 bytes, but their result is undefined when a
pyramid overlaps its own depth range (interface specification, section 6),
and B1 rejects such a descriptor. A surface can therefore be built on any
level only where 16384 NB + OFF(7) <= 2^32, with its depth range at
the bottom of the address space, its pyramid right after it and its
metadata anywhere below 2^32. No larger surface may be sent to A0, B0 or
the fast grade. The table below gives the limit at full width, where the
tallest buildable surface is 4096 x 3928 tiles.

=================================== ============ ================== =========
Surface (tiles)                     NB           16384 NB + OFF(7)  B1
=================================== ============ ================== =========
4096 x 3928 (512 x 491 blocks)      251,392      4,290,414,592      builds
4096 x 3929 (512 x 492 blocks)      251,904      4,299,151,360      rejected
4096 x 4096 (512 x 512 blocks)      262,144      4,473,913,344      rejected
=================================== ============ ================== =========

A surface of full width and 3928 tiles height leaves 4,552,704 bytes
beside its depth and pyramid ranges. One of 3929 tiles height or more is
rejected wherever its ranges lie, because no pyramid then fits beside
its depth range below 2^32. By tile count the largest buildable surface
is not of full width: 4016 x 4008 tiles (NB = 251,502, total
4,292,293,056 bytes) holds 16,096,128 tiles against 16,089,088 at
4096 x 3928.

3 RTL change
============

The command unit checks a descriptor in a sequence of 16 steps of its
preparation clock (``hzb_cmd``, steps 1 to 16). The range ends are ready
from step 9 (depth), 10 (metadata) and 16 (pyramid), and the bases from
step 1. The four new comparisons take no step of their own: they are
formed in step 16 from the registered bases and range ends, beside the
released out-of-range checks, and their result joins the rejection term
of that step. The walk or reject decision stays in step 16, the sequence
keeps its length, and no register is added.

==================== =====================================================
Comparison           Operands (units)
==================== =====================================================
PYR < depth end      pyramid base and depth end (4 KB pages)
DEPTH < pyramid end  depth base and pyramid end (64-byte lines)
PYR < metadata end   pyramid base and metadata end (lines)
META < pyramid end   metadata base and pyramid end (lines)
==================== =====================================================

Each end keeps its carry (bit 20 of a page count, bit 26 of a line count),
so an end at 2^32 compares as 2^32. The new term ``range_overlap`` is kept
as a net by synthesis, so that the proofs of section 5 can hold it at 0
in a netlist.

Five registers read the rejection term and change their next-state logic:
``entry_reject`` of both slots, ``walk_start``, ``walking`` and
``walk_slot``. No other register, clock gate enable, macro input or
output changes, which the ECO's cone comparison confirms (section 4).

The new comparisons lie on one-cycle paths from the prep-clock registers
to those five registers. In B0's layout the prep clock's gated branch
reaches the launching registers at 357.8 ps and the decision registers'
clock arrives at 305.2 ps (SS, run 24), so the launch is 52.6 ps late.
Of the 888.8 ps period, 27 ps of uncertainty, about 36 ps of setup time
and 122 ps of clock-to-output then leave about 650 ps for the compare,
the term, the next-state logic and their wires, against 500 to 600 ps for
the nine or ten gate levels of a stage (plan, section 7). Synthesized at
the design's period, the patched RTL held a ripple compare, with the
next-state logic 21 gates deep, and run 24 missed setup by 203 ps at SS.
Synthesis of the patched RTL therefore times it at 500 ps, which gives 15
gate levels on the deepest of the five cones and +48.4 ps of slack at SS
after the ECO (run 25). B1's sign-off (run 27) reads +39.1 ps at SS, on a
path outside the changed cones. Only the changed registers' cones of that netlist
reach the layout (section 4).

4 ECO stage
===========

``make b1`` builds B1 in its own folder from B0's final database in
scripted stages.

1. Synthesis of the patched RTL copy (``build/ymir_hzb_b1/synth``).
2. Changed cones. The netlists of the released and the patched RTL are
   simulated on the same 16,384 random values of every register, macro
   output and input port, with each cell's Liberty function, and every
   endpoint (flip-flop input, clock gate enable, macro input, output
   port) whose values differ is a changed endpoint. Synthesis restructures
   logic far from a change, so cones are compared by function, not by
   structure. The stage fails unless exactly the five registers of
   section 3 are found changed. Random values prove nothing: an endpoint
   whose change needs rarer values than these would be missed, keep its
   old cone, and then fail the netlist proofs of section 5.2.
3. Copy. The fan-in cone of each changed register in the patched netlist
   is copied into B0's database under new names (``eco_b1_*``). Register
   names match between the netlists, so each cone input is found at its
   register's output, and gate and net names are new. Each changed
   register's input moves to its new cone.
4. Dead gates. A gate of the old cones whose outputs drive nothing is
   removed, repeated down each old cone.
5. Placement. Each copied cell starts at the mean place of the cells it
   connects to, repeated 20 times so that cells that connect only to
   other copied cells settle between them. Fill and decap come out beside
   those places, every cell of B0 is locked, and a detailed placement puts
   the copied cells on legal sites within 20 um. Fill and decap return
   afterwards.
6. Routing. The nets of the copied cells and the nets that lost a load
   lose their wires, and an incremental global route and a detailed route
   reroute them. The router's check must find nothing.
7. Repair to B0's limits. The B0 stage (``eco/b0.tcl``) runs on the result
   at 110 ps and 10 ps of hold uncertainty, at SS, TT and FF in both
   modes. It may resize or move only the copied cells, and every cell of
   B0 stays locked through its fixes, so that each keeps its master and
   its place. It adds buffers where a register's output now drives the
   new cones too. It then fills, routes the touched nets, writes DEF,
   netlist and GDS, and fails on any miss of the routed layout.

``eco/b1_changes.py`` then compares B1's DEF with B0's: cells added,
removed, resized and moved, nets routed again and the layers on which
wires changed.

5 Verification
==============

5.1 Bench
---------

The released bench works out each descriptor's expected status itself,
and would refuse every B1 overlap case. B1's test patches
(``eco/b1_tb.patch``, ``eco/b1_model.patch``) change the rule of the
bench and of the model, and are applied to copies as the RTL patch is.
The bench copy also gains a run that asserts ``core_rst_n`` a set number
of cycles after a command is taken, or after a set number of its depth
reads, so that the largest surfaces are seen to start and a reset can
fall inside the check. The patched model writes B1's case files
(``tests/cases/b1/``) from section 2:

=============================== ===========================================================
Case                            Expected
=============================== ===========================================================
Touching ends, each of the four pyramid and depth, pyramid and metadata: accepted
Smallest overlap at each end    rejected (4 KB at the pyramid's start against the depth
                                end, 64 bytes at the other three ends)
Containment                     pyramid inside depth, metadata inside pyramid: rejected
Depth and metadata overlapping  accepted
Depth range ending at 2^32      with the pyramid inside it: rejected
Pyramid range ending at 2^32    with the metadata range inside it: rejected
Out of range and overlapping    one status, bit 6
4096 x 3928 tiles               pyramid touching its depth range: accepted (first fills
                                and 64 depth reads, then a core reset)
4016 x 4008 tiles               accepted, as above
4096 x 3929 tiles               rejected, wherever it is placed
Second slot                     overlapping descriptor behind a running command; accepted
                                one behind a rejected one (order, COMMANDS, ERRORS)
Core reset during the check     in cycles 1, 6 and 12 after acceptance, and in the second
                                slot
=============================== ===========================================================

The released runs and case files also run on the patched RTL with B1's
bench copy, and none of their descriptors changes its verdict under B1.
Coverage and mutants run on the patched RTL, with mutants drawn in the
command unit and the few modules that the sign-off cannot keep out of
the draw.

5.2 Proofs
----------

Three kinds of proof cover the change.

1. Rule. A formal proof on the command unit (``make b1-formal``, smtbmc
   with z3) shows that its decision step rejects exactly when a range
   ends above 2^32 or a half-open overlap holds, with the rule written in
   34-bit byte arithmetic from section 2. Every register of the unit
   starts free at the last preparation step, so the proof covers every
   value of the bases and range ends that the decision reads. It fails on
   each of the four compares planted closed and on each of the three
   range ends with its carry dropped (``make b1-formal-bad``).
   That the unit's registers hold the specification's range ends is the
   released logic, which B1 leaves as it is (proof 2). The chain from
   the descriptor's fields is proved as well (``make b1-formal-chain2``,
   smtbmc with z3, about 6 minutes), for every preparation of any run.
   Induction proofs show in turn that the unit prepares exactly the
   accepted descriptor's fields, that its multiplier forms the block and
   node counts, and that its offset sums, range ends and decision match
   the rule at every step, each lemma assumed by the next. Each proof
   fails on a bug planted in its own part (``make b1-formal-chain2-bad``,
   seven bugs). The earlier bounded attempt for two descriptors from
   reset (``make b1-formal-chain``) did not pass on z3, because every
   unrolled step held its own copy of the rule's circuits.
2. Nothing else. The patched RTL with ``range_overlap`` tied to 0 is
   proved equal to the released RTL by the equivalence tool, and the
   patched RTL itself must differ from it (``make b1-equiv-tied``). The
   patched command unit with ``range_overlap`` taken from a free input is
   also proved equal to the released unit with that input ORed into its
   rejection term, so that nothing else changes when the term is 1
   (``make b1-equiv-free``). A copy whose term also marks the other slot
   rejected must differ.
3. Netlist. The sign-off's equiv and rtl checks compare B1's final
   netlist with the synthesized patched netlist and with the patched RTL,
   register by register. The project's own direct proof of B0's final
   netlist against the RTL was left undecided once the clock tree had
   cloned the gates, so B1 also has a chain as B0 has: the patched RTL
   against its synthesized netlist, B0's final netlist against B1's with
   ``eco_b1_range_overlap`` cut from its driver and held at 0, and the
   cones of that net and of the five changed registers' inputs in B1
   against the same cones of the synthesized patched netlist. The last
   link sees B1 with the term at 1 as well. Each link is run by the
   equivalence tool and passes only on its verdict of equal, and the
   second and third are seen to find a difference when the term is left
   in and when one gate of a cone is changed.

The four-state reset simulation runs on the patched RTL and on B1's
final netlist, and the scan shift simulation on B1's final netlist
through all eight chains.

6 Frozen and budgets
====================

The sign-off's frozen check compares B1's final layout with B0's:

=============== ==================================================================
Item            Rule
=============== ==================================================================
Ports and pins  every pin keeps its shape, layer and place, and each edge its
                order
Outline         die 507.6 x 86.4 um and core 505.4 x 84.2 um
Clock tree      every clock buffer, clock gate and clock net keeps its cell,
                place and sinks (no flip-flop is added)
Placement       no cell of B0 is moved or removed, except the dead gates of
                the changed cones, which are listed by name with their reason;
                fill, decap and taps are not counted
=============== ==================================================================

No cell of B0 may change its master either. The frozen check does not
look at masters, so the stage keeps B0's cells out of every resize, and
``eco/b1_changes.py`` reports any cell of B0 that is resized. The change
share ``(cells_added + cells_removed + cells_resized + cells_moved) /
80305`` must stay at or below 2%, with the divisor the placed_cells
figure of B0's release sign-off run 18. Hold buffers stay
under 8% of the cell area, and setup slack at or above zero in both modes
at SS, TT and FF. The limits are B0's (``signoff/ymir_hzb_b1.limits.toml``,
generated from the locked A0 limits by the same generator as B0's).
