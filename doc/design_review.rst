.. ----------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their cover
.. ----------------------------------------------------------------

=========================
Ymir-HZB design review
=========================

1 Method
========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan added cases S1 to S4, and the first
routed layout added R15. Each fault below
gives its failing case, the fix now in the specification and the test or run
that covers it. Bench runs are named by their plusargs (``+test=NAME``).

2 Findings
==========

The table below lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Metadata at an address that answers DECERR: the failed fill allocated
       no line, so the replay missed for ever and the command never completed.
     - serious
     - A failed fill allocates its line with the error flag set. Its tiles
       take (+0, 1.0) with no depth read and the command reports a read error.
     - ``backpressure``: every fill DECERR in one command, single SLVERR on a
       prefetch fill, a demand fill and the last line
   * - R2
     - A core reset with an AW accepted and its W not: the L2 paired the next
       command's W with the old AW.
     - serious
     - ``core_rst_n`` also resets the L2 slice's AXI4 port and the ROP link's
       far side (integration notes, section 2). The bench's L2 and ROP models
       reset with it.
     - ``reset_core``
   * - R3
     - A descriptor taken on the edge where ``core_rst_n`` falls was lost, and
       flip-flops behind a closed clock gate missed the synchronous reset.
     - moderate
     - Both sides of every core link reset together. Every clock-gate enable
       is forced on in reset.
     - ``reset_core``, ``reset_both``; four-state simulation after reset
   * - R4
     - A ready input registered at its pin let one AW be accepted twice.
     - serious
     - Each ready input drives its channel's output register in the same
       cycle. All other inputs are registered at the pin.
     - ``backpressure`` with ready patterns 1,1,0 and 1,0,1 and the AXI4
       checker; ``workload`` plane figure
   * - R5
     - A fill wrote all four line banks in the cycle in which a lookup read one
       of them.
     - serious
     - A fill takes an issue slot and writes tags and banks in that slot's own
       cycles (plan, 5.2).
     - ``conflict``
   * - R6
     - The kit's memory views OR a write into the old word, so a refilled tag
       never hits again.
     - serious
     - The project's own macro models replace the word. No word is read
       before it was written in the same command.
     - ``conflict`` (every way refilled), ``edges`` (three or more block rows)
   * - R7
     - 128 tiles in flight covered only 126 cycles of read latency.
     - serious
     - The worst-case read latency is 480 cycles. The tile queue holds 512
       tiles and ID 0 keeps 512 reads outstanding.
     - ``workload`` at 480 cycles, plane figure at least 980
   * - R8
     - A level-3 line cut by the surface edge blocked the next block row.
     - serious
     - Levels are stored in emission order and a line is written once its last
       place is filled, or at the end of the command.
     - ``edges`` at 1920x1080 pixels and 70 x 37 tiles
   * - R9
     - Times 8 as an exponent add broke zero, subnormals and overflow.
     - moderate
     - A true multiply by 8 (plan, 2.4).
     - ``plane`` with the listed gradient values
   * - R10
     - 4096 tiles did not fit 12 bits, and large surfaces wrapped the address.
     - moderate
     - Sizes are stored minus one. A range past 2^32 is rejected (plan, 4).
     - ``edges``: 1, 63, 65, 4095, 4096 tiles wide, overflowing descriptors
   * - R11
     - One sticky error bit was shared by overlapping commands.
     - moderate
     - Each command slot keeps its own error bits.
     - ``back2back``
   * - R12
     - Port registers spread along the 440 um south edge must all lie within
       30 ps of the mean clock arrival.
     - serious
     - Port registers are ungated and sit on balanced branches of a trunk
       along the strip (plan, section 8).
     - sign-off clocks and port checks on the routed layout (open)
   * - R13
     - A 20-bit tag compare takes 120 to 160 ps at SS, not 90.
     - moderate
     - The budget carries 150 ps (plan, section 7).
     - tag-to-bank-address path reported at placement
   * - R14
     - Interleaving the read-data halves spread the plane sector over the
       whole strip.
     - moderate
     - ``axi_rdata`` runs in bit order along the south edge, with the
       evaluators over the low half.
     - floorplan check in CI (pin order)
   * - S1
     - AXI writes stall for 600 cycles, the tile queue fills and two metadata
       fills return ahead of the next depth beat. With fills waiting for a
       free lookup slot the block hangs.
     - serious
     - A lookup issues only with its tile-queue entry and read request
       reserved, so the lookup pipeline never stops, and a waiting fill takes
       the next issue slot without a credit (plan, 5.2).
     - ``conflict`` with the write stall and fills ahead of depth beats
   * - S2
     - The plan gave two opposite rules for a failed fill, one of which hangs.
     - serious
     - One rule remains: the line is allocated with its error flag.
     - ``backpressure`` (persistent and single fill errors)
   * - S3
     - The ring has no back-pressure, so a response could meet a passing
       packet.
     - moderate
     - Only one access may be outstanding on the whole ring (interface, 4;
       integration notes, 4).
     - ``ring``: the bench's ring master checks it
   * - S4
     - A core reset during a register read could clear the read data just
       before the ring took it, and the ring returned it as good.
     - serious
     - The crossing's payload registers are not reset and load only on their
       own enable. The ring answers ERROR once it sees the core reset
       (plan, 3.2).
     - ``reset_core`` (ring access through the core reset), ``reset_ring``
   * - R15
     - The line banks, turned to lie along the strip, could not be routed:
       their M4 pins faced the south edge, and every via onto them met the
       macro's M4 obstruction or supply pins (2,272 router markers).
     - serious
     - The banks stand upright across a core 84.2 um tall, 6:1 at
       505.4 um, in pairs at the ends of the strip with their pin edges
       toward the tags (plan, 8.1).
     - routed layout, router check of the sign-off command

3 B0 stepping
=============

The B0 plan (B0 stepping plan, sections 2 to 7) was reviewed before its
ECO script was written, by a reading that had only the requirements and
that plan. The table below lists its findings, each fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - A net split by a new buffer has no extracted parasitics, so a slew
       fix reads 105 ps during the ECO and 118 ps after routing, and a hold
       fix at +0.2 ps reads -1 ps at sign-off.
     - serious
     - Fixes aim at 100 ps and 2 ps of hold margin with changed nets
       estimated from placement, and the routed result is extracted and
       timed again at every corner, failing the stage on any miss.
     - B0 stage's final timing; sign-off slack and electrical on B0
   * - B2
     - A hold buffer at an endpoint whose long path has 3 ps of setup slack
       fixes hold and breaks setup, and the repair then leaves hold open.
     - serious
     - Delay goes on the short path's unshared part, on the endpoint only
       where setup allows, and an endpoint that neither fixes stops the
       stage.
     - B0 stage's hold and setup report
   * - B3
     - Taking out all fill and placing it again renames every filler, which
       the frozen check counts as added, far over 4%.
     - serious
     - Fill comes out only where a new or resized cell needs its sites; the
       share uses the sign-off's own figures over A0's placed cells.
     - B0 goal on the change share
   * - B4
     - The repair commands resize registers and clock buffers unless told
       not to, and setup repair buffers, clones and removes buffers.
     - serious
     - Registers, macros and the clock tree are dont-touch, setup repair is
       sizing only, and an own script compares every register's and
       macro's master and place with A0's.
     - sign-off frozen check; own check of registers and macros
   * - B5
     - "Every A0 cell locked" contradicts resizing, and a wider cell between
       locked neighbours cannot be legalized or moves far.
     - moderate
     - Resized cells are unlocked, an upsize needs free sites beside it or
       becomes a buffer, and moves above 10 um are refused.
     - B0 stage's placement report
   * - B6
     - New cells short against A0's wires over their sites, and rerouting
       can leave antenna faults.
     - moderate
     - Nets whose wires cross a new cell count as touched and are rerouted,
       on A0's layers, with antenna repair and the router's check.
     - sign-off routing, antenna and DRC on B0
   * - B7
     - A setup resize reopens hold or pushes a fan-in net over 110 ps, and a
       one-pass sequence never sees it.
     - moderate
     - A bounded loop of three rounds times both modes at every corner
       after each round and ends only on a clean check.
     - B0 stage's log
   * - B8
     - The plan had no estimate of the change count, so the budget could run
       out half-way through.
     - moderate
     - The count of misses is a gate that stops the stage before any change
       if the estimate is over 4% or 8%.
     - B0 stage's count report
   * - B9
     - A resize to SLVT could push the SLVT share over 25% of cells.
     - moderate
     - SLVT stays barred for new and resized cells.
     - floorplan check (SLVT share) on B0
   * - B10
     - A generator that rewrote a bare ``set_clock_uncertainty`` would change
       setup too, and equivalence with the scan enable at 0 cannot see a
       broken chain.
     - minor
     - The generator fails on any uncertainty without ``-setup`` or
       ``-hold``, and the scan shift and four-state simulations run on B0.
     - generator's bad-input test; scan-shift and four-state on B0

4 Fast grade
============

Section 10 of the specification (the fast grade) was reviewed before the
grade's layout was built, by a reading that had only the requirements, the
specification and both sets of limits. Findings F1 to F6 are that
reading's. F7 and F8 were found by the grade's first bench run and first
synthesis. The table below lists them with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - An L2 slice built for A0 accepts 512 reads on ID 0. At 534 cycles
       that sustains at most 512 / 570 = 898 tiles per kcycle, below 980,
       and the bench's L2 model has no cap on outstanding reads, so no run
       shows it.
     - serious
     - The integration notes (section 3.2) require an L2 port that accepts
       640 reads on ID 0 for the fast grade. The bench is locked, so its
       L2 model cannot be given a cap.
     - ``+test=workload`` at 534 cycles with the 640-entry queue; the cap
       itself is not tested
   * - F2
     - The tag-to-bank budget of section 7 assumes 95 um of wire, but the
       far banks lie about 210 um from the tags, and the tags' and banks'
       taps differ, so OCV on the clock adds about 23 ps.
     - moderate
     - The path's own figure is its routed slack at SS with OCV and the
       macros' derate, reported at each stage and timed by the sign-off.
     - ``place_tag_to_line.rpt`` of each run; sign-off slack
   * - F3
     - Trial run 13 timed A0's RTL, not the grade's, and its final figure
       is the layout tool's estimate.
     - moderate
     - The grade's RTL is built through routing and signed off with
       extracted parasitics and OCV at every corner.
     - sign-off slack of the grade
   * - F4
     - ``ring_rst_n`` reaches the ring's reset synchronizer under a bound
       of one core period, not a ring period.
     - minor
     - None. A0's exception bounds both resets to one core period at every
       clear pin, which is the tighter choice, and the grade keeps it.
     - sign-off slack and exceptions
   * - F5
     - Section 10.4 gave a mean arrival of 343 ps against section 8.4's
       315 ps and 340 ps budget.
     - minor
     - Section 10.4 names the routed mean of run 9 and the tree stage's
       figure separately.
     - plan, section 10.4
   * - F6
     - Section 3.3 gave 3.6 ns for three core clock edges.
     - minor
     - Corrected to 2.7 ns (A0) and 2.4 ns (fast grade). The 16 ns minimum
       still governs.
     - plan, section 3.3
   * - F7
     - The bench's ``reset_both`` run with the shared case fails at 0.8 ns:
       the core reset falls at 519.100 ns, between a ring read's response
       at 517.337 ns and the bench's judgement of it at 521.337 ns, and
       clears the bench's record of written values, so the correct
       SCRATCH value is judged unknown. A0's RTL fails the same way at
       0.8 ns.
     - moderate
     - The bench is locked. The grade's own case seeds the ring traffic
       (seed 111, the case's own number), which keeps the reset clear of
       that window from every start state. The shared case's run stays as
       a listed miss.
     - ``+test=reset_both`` with the grade's case; ``make fast-reset-race``
       (fails, listed in ``signoff/pending``)
   * - F8
     - A 640-entry queue read at a 10-bit pointer can, as far as synthesis
       sees, pass the end of the array, where simulation gives X and a
       netlist any value.
     - moderate
     - The queue is stored as a 512-entry and a 128-entry part, each
       indexed by its own whole pointer bits.
     - grade's synthesis log; equivalence of the grade's netlists with
       its RTL

5 Fast grade power
==================

Section 10.5 of the specification (power of the fast grade) was reviewed
before the grade's new layout was judged, by a reading that had only the
requirements, the specification and the grade's limits. The table below
lists its findings P1 to P6 with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - Every macro clock now arrives one gate delay later. Paths from the
       tags' and line banks' outputs into registers lose that delay at
       launch and get nothing back at capture, and the tag path shared
       a clock-to-output and compare with a path that failed by 19.8 ps
       in trial run 13. OCV on the two gates of the tag-to-bank path
       costs another 4.5 to 6 ps.
     - moderate
     - None in the design. The gates stand at the macro pins, so the
       delay is that of one ICGx5 driving a short stub, and the paths are
       timed with it at every stage and by the sign-off.
     - run 22: sign-off setup +40.3 ps at SS; the tag-to-bank path at
       +56.6 ps at the layout tool's estimate
   * - P2
     - At FF every macro input is captured one gate delay later. A fill
       whose bank enable falls right after the enabled edge could lose
       its write if that hold were not met.
     - moderate
     - Hold repair of the tree stage and of routing times the gated
       arrival, and the hold-buffer share is measured.
     - run 22: sign-off hold +6.5 ps at FF, hold buffers 3.42% of the
       cell area; the bench's runs with fills on the RTL and the netlist
   * - P3
     - Section 10.4 said the grade's patch sets only the queue depth. If
       the shared SRAM wrapper were edited in place, A0 and B0 would no
       longer rebuild their signed-off netlists.
     - moderate
     - The gates are in the grade's patch, and section 10.4 says so. The
       tree stage's new step finds no macro gate in A0.
     - A0 rebuilt through its tree and final stages with its final DEF
       unchanged (``5f5ad3c2...``)
   * - P4
     - Section 3.3 forces every clock-gate enable on during reset, and
       section 10.5 enabled the macro gates by ``ce`` alone.
     - minor
     - Section 10.5 states that the macro gates take no reset term.
     - four-state run of RTL and final netlist
   * - P5
     - The estimate's fall (25.77 mW) exceeded the most the measure can
       remove (25.36 mW), the expected figure did not follow from the
       calibration, and "a third" of the power was 27%.
     - minor
     - Section 10.5 splits the fall into the macros (25.39 mW) and a
       smaller clock tree (0.54 mW), scales the estimate to 66.7 mW and
       gives 27%.
     - runs 21 and 22: 66.99 mW at sign-off against the 66.7 mW
       expected
   * - P6
     - The saving rests on typical-only macro models, but was called
       expected without saying that no silicon saving is claimed.
     - minor
     - Section 10.5 says the figures are the models' estimates and that
       no saving on silicon is claimed.
     - plan, section 10.5

6 B1 stepping
=============

The B1 plan (the B1 stepping plan, with section 2 of the interface
specification and section 4 of the specification) was reviewed before
B1's layout was judged, by a reading that had only the requirements and
those documents. Three faults had been found in the plan's first draft
(E1 to E3), and the reading added E4 to E15. The table below lists them
with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - An 8 x 8 surface with its pyramid inside its depth range, all ends
       below 2^32: the released bench works out the expected status
       itself and accepts it, so the case is refused before the first
       clock, and a status of 0 would wait for accesses that never come.
       No B1 case can pass on the released bench.
     - serious
     - The bench's and the model's rule change in B1's test patches,
       applied to copies. A0, B0 and the fast grade keep the released
       bench.
     - ``make b1-bench``; the released bench refuses every B1 case at
       load ("status 41, but the range check accepts it")
   * - E2
     - Touching ranges (depth [0x100000, 0x104000), pyramid from
       0x104000) rejected by a closed compare, or a depth range ending at
       2^32 whose carry is dropped so that a pyramid inside it runs. B1
       still equals the patched RTL, and the tied-off RTL the released
       one, so neither equivalence proof sees the fault, and no released
       case puts two ranges within 8 KB.
     - serious
     - A formal proof of the command unit's rejection against the rule
       in 34-bit byte arithmetic, and case files at every range end.
     - ``make b1-formal`` and ``b1-formal-bad``; the touching and
       smallest-overlap cases of ``tests/cases/b1/overlap.txt``
   * - E3
     - A 4096 x 4096 surface has a depth range of exactly 2^32 bytes, so
       under B1 every pyramid overlaps it, while section 4 of the
       specification named it as accepted.
     - minor
     - The interface specification states B1's rule for a buildable
       surface, and the B1 plan gives the largest ones.
     - ``tests/cases/b1/limits.txt``: 4096 x 3928 and 4016 x 4008
       accepted, 4096 x 3929 rejected
   * - E4
     - A patch that also changed ``walk_slot`` whenever the new term is 1
       would pass the rule proof (the decision is right), the tied-off
       proof (the term is 0), the netlist proofs (the netlist follows the
       RTL) and the cone comparison (``walk_slot`` is one of the five).
     - moderate
     - The patched command unit with the term as a free input is proved
       equal to the released unit with that input ORed into its
       rejection term. The bench's cases also put an accepted command
       behind a rejected one and an overlapping one in the second slot.
     - ``make b1-equiv-free`` and ``b1-equiv-free-bad`` (the term also
       marks the other slot rejected: found different)
   * - E5
     - The netlist chain held the term at 0 and checked only the term's
       own logic, so a copied cone wired from a wrong register (an
       overlap rejected in the other slot) would pass every link.
     - moderate
     - The chain's third link compares the cones of the term and of all
       five changed registers' inputs in B1 with those of the
       synthesized patched netlist, so B1 is seen with the term at 1.
       The sign-off's equiv and rtl checks compare the whole netlist.
     - ``make b1-equiv-term``, ``b1-equiv-term-bad``; sign-off equiv and
       rtl
   * - E6
     - The plan gave 4 KB as the smallest overlap of pyramid and depth.
       A 32 x 192-tile surface (NB = 96) has OFF(7) = 65,600, so with
       PYR = 0 and DEPTH = 16 the ranges share 64 bytes, and a compare
       of the pyramid end in pages, rounded down, would accept it.
     - moderate
     - The B1 plan, section 2.1, gives 64 bytes at three range ends and
       4 KB only where the pyramid's start meets the depth end. The RTL
       compares the depth base with the pyramid end in lines.
     - smallest-overlap cases of ``overlap.txt``; ``make b1-formal``
   * - E7
     - The plan's verification section named no B1 case.
     - moderate
     - Section 5.1 of the B1 plan lists them.
     - ``tests/cases/b1/``
   * - E8
     - The interface specification gave no outcome in A0 and B0 for a
       command whose pyramid overlaps its own depth or metadata range,
       while its section 6 claims to settle every such meeting.
     - moderate
     - Section 6 of the interface specification states that the outcome
       is undefined in A0 and B0, that the ROP must not send such a
       command, and that B1 rejects it.
     - interface specification, section 6
   * - E9
     - A single planted closed compare or dropped carry shows that the
       rule proof can fail, but not that each compare and each carry is
       bound by it.
     - minor
     - The rule proof's bad inputs plant each of the four closed compares
       and each of the three dropped carries (depth, metadata and
       pyramid ends), and the proof must fail on every one.
     - ``make b1-formal-bad``: seven of seven fail ``rule_reject``
   * - E10
     - Decap taken out beside the copied cells was not said to return,
       and the plan did not say whether physical-only cells count in the
       frozen check or the change share.
     - minor
     - Fill and decap both return. Fill, decap and taps count in
       neither (section 6 of the B1 plan).
     - sign-off frozen check of run 25: only the two moved logic cells
       failed it
   * - E11
     - The frozen placement check compares places, not masters, so a B0
       cell resized in place would pass it.
     - minor
     - The stage resizes and moves only copied cells and locks every
       cell of B0 through its fixes, and ``eco/b1_changes.py`` reports
       resized cells of B0.
     - ``make b1-changes``
   * - E12
     - The plan's timing budget for the new compares was not derived, and
       a 50 ps later launch conflicts with the balanced tree of section
       8.4 of the specification.
     - minor
     - Section 3 of the B1 plan derives the budget from the clock
       arrivals measured on B0's layout (prep branch 52.6 ps late at SS).
       The tree is frozen, so the synthesis period of the patched RTL
       takes up the difference.
     - runs 24 and 25: -203 ps at 888.8 ps, +48.4 ps at 500 ps
   * - E13
     - Random values cannot confirm that only five registers change: a
       change that needs rarer values would be missed.
     - minor
     - The plan says that the comparison finds, and the netlist proofs
       decide. A missed register would keep its old cone and fail them.
     - ``make b1-equiv-chain``
   * - E14
     - The cones read the reset synchronizer's output, so their inputs
       join the root of a net with about 19,000 loads, and the mean place
       pulls copied cells toward it.
     - minor
     - None. The repair buffers the roots that the new loads slow, and
       timing is met.
     - run 27: sign-off setup +39.1 ps at SS and no transition over
       110 ps
   * - E15
     - The rule and its limits were stated in three documents.
     - minor
     - The rule stands in the interface specification only. Section 4 of
       the specification refers to it, and the B1 plan derives from it.
     - documents

7 D0 derivative
===============

The D0 plan (section 13 of the architecture plan) was read before any D0
work by a review that had only the requirements and the plan, and it found
R18 to R24. The D0 derivative specification written from the fixed plan
was then read the same way, with the requirements, the plan and that
specification only, before D0's sign-off, and the reading added E16 to
E22. The table below lists both with their fixes and covers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R18
     - D1 connects a spare NAND2 into a net. Every cell pin is an M1
       shape reached by a V1 via, and the spare's output has no net, wire
       or via in D0, so a rule that allowed changes only above V1 would
       forbid every spare gate and leave only the spare flops.
     - serious
     - D1 may change V1 and every layer above it. Cells, taps, fill and
       M1 stay, and D1's frozen check will hold them.
     - D0 derivative specification, section 7; ``make d0-spare-map``
       refuses a signal wire on M1 (E21)
   * - R19
     - The plan counted 1,230 south pins on 22% less edge. The pin list
       has 1,185, and the stretches under the bank pairs and the corners
       stay free, so the usable edge falls from 406.8 to 295.2 um and the
       pin step from 0.343 to 0.249 um (5.2 M5 tracks a pin).
     - minor
     - The specification derives the bus entry from these figures.
     - D0 derivative specification, section 3; ``doc/pins/d0/``; the
       global route of run 31 (no edge short of tracks)
   * - R20
     - The spare list named a MUX2, which no ASAP7 library on the machine
       has.
     - minor
     - AO22 or AOI22 with an inverter stands in.
     - ``make d0-check-floorplan`` (every cluster holds an AO22 or AOI22)
   * - R21
     - "Every flop on the eight chains" contradicted the released design,
       whose four reset-synchronizer flops have no scan twin.
     - minor
     - Every flop but those four, spare flops included.
     - ``make d0-check-floorplan`` and ``d0-scan-shift``
   * - R22
     - With every spare flop on the core clock, a D1 fix that needs a
       register in the ring node would have to move a clock pin to the
       ring tree and a flop to chain 7, which metal alone cannot do.
     - minor
     - Four ``ring_clk`` spare flops near the ring node, on chain 7.
     - ``make d0-check-floorplan`` and its bad case (no ring spare flop);
       the spare-cell map's clock and chain columns
   * - R23
     - A grid outside the bank pairs reaches only 4 to 10 um into the
       84 um channel between the banks of a pair, which holds the banks'
       pin logic 22.7 to 24.7 um from any other site.
     - minor
     - Clusters in both channels, by the grid or placed there directly.
     - ``make d0-check-floorplan`` (every standard cell within 25 um of
       a cluster)
   * - R24
     - D0's 60% and 4.6:1 differed from the specification's 47% and 6:1,
       and the floorplan check read A0's 47% +- 4.
     - minor
     - The specification states them as the derivative's own targets,
       and the check holds D0 to 60% +- 3 (``--outline d0``).
     - ``make d0-check-floorplan``
   * - E16
     - The targets ask for D0's final netlist proved against the patched
       RTL, but the clock tree copies every clock gate to the leaves,
       which left the direct proof of B0's final netlist undecided.
     - serious
     - A chain: the placed netlist, with spares and chains, against the
       patched RTL with ``scan_en`` at 0, then the final netlist against
       the placed one.
     - ``make d0-equiv`` and ``d0-equiv-final``
   * - E17
     - The specification derived an insertion budget of 303 ps, but the
       port-skew check held D0's mean to A0's 340 ps, so a tree up to
       37 ps over its budget would pass. The trunk keeps the width rule
       that put A0's routed mean 3.2 ps over its budget.
     - minor
     - The port-skew check takes the level's budget (303 ps for D0). The
       routed mean is measured on the sign-off's extraction.
     - ``make d0-port-skew``; ``make d0-clock-split`` on run 31
   * - E18
     - The IR-drop bound scaled A0's drop by the core areas (1.28), but
       the macros keep their area, so the standard cells' current
       density rises by 40% (33,112 to 23,714 um2 of free area) and the
       bound is 2.10% on VDD and 2.04% on VSS.
     - minor
     - The specification derives the bound from the standard-cell area.
     - the sign-off's IR-drop check on run 31
   * - E19
     - The specification placed the ROP pins from 40 um of the core's
       west edge, so 13 of them would lie over ``u_line1`` and its halo,
       and their registers up to 10.4 um away.
     - minor
     - None in the layout: the pin plan leaves out the span under each
       bank pair, and the first north pin lies at 61.5 um. The
       specification's text was corrected.
     - ``doc/pins/d0/north_rop.csv``
   * - E20
     - The lowest spare row at 12 um lay inside the south band, which the
       combiner's and the AXI4 port's registers alone fill to 12.1 um at
       the density target, at the height of the global route's tightest
       area.
     - minor
     - The rows move to 16, 44 and 72 um. The bare grid's farthest point
       is then 22.0 um from a centre.
     - run 31: reach and the south band's congestion against run 30
   * - E21
     - The D1 rule holds only if no signal wire lies on M1, and a tie
       cell's output and an abutting inverter's input are one M1 pitch
       apart.
     - minor
     - Signals are routed on M2 to M7, and the spare-cell map refuses a
       layout with a signal wire on M1.
     - ``make d0-spare-map`` and ``d0-spare-map-bad``
   * - E22
     - The map did not tell the four core from the four ring spare flops
       of the cluster by the ring node, which share master, cluster and
       tie net.
     - minor
     - The map gives each spare flop's clock port, chain and place in the
       chain, traced in the final layout.
     - ``make d0-spare-map``

8 D1 stepping
=============

The D1 plan (section 14 of the architecture plan) was read before any D1
work by a review that had only the requirements and the plan, and it found
R25 to R28. The D1 stepping specification written from the fixed plan was
then read the same way, with the requirements, the plan and that
specification only, and the reading added E23 to E32. The table below lists
both with their fixes and covers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R25
     - The ECO took the flag's set term from the ``rop_done_valid``
       register, so a rejected completion held off by ``rop_done_ready``
       set the flag early. The fallback chain held the new logic's
       outputs, so every link passed and none compared the new cone with
       the RTL. It also failed a correct D1, because the held ID gates
       made read-data bits 0 and 1 constant.
     - serious
     - The set term is the registered ERRORS increment gated by bit 6 of
       the completion delayed to the same cycle, so it follows the
       accepted handshake, and a completion held off leaves the flag
       unchanged (D1 stepping specification, sections 2.1 and 3). The
       proofs are given in section 7 (E24).
     - ``make d1-equiv-chain`` (link b compares the new cones with the
       RTL's, and ``d1-equiv-chain-bad`` plants this set term); the
       ring run's ``flag_hold`` group; planted mutants ``set_valid`` and
       ``set_offer``
   * - R26
     - No routed database is committed, so make rebuilds D0 before the
       ECO. A rebuild that moved one register-block cell by a site would
       put D1's V1 vias on rebuilt pins, and the frozen check and the GDS
       comparison, both against that rebuild, would pass while the wafers
       carry the released base masks.
     - serious
     - Digests of D0's released final DEF and of each GDS layer up to M1,
       taken over the GDS hierarchy, are committed, and ``make d1-base``
       stops the build when the rebuilt D0 differs (section 4.2).
     - ``make d1-base`` and ``d1-base-bad`` (a cell moved by one site, an
       M1 box added)
   * - R27
     - A tie cell joined to a spare's input by an M1 segment, or a live
       net with an M1 wire at a pin that moves, could be cut only on M1,
       which D1 keeps.
     - minor
     - D0's router drew signals on M2 to M7 and its spare-cell map
       refused an M1 signal wire. The ECO script checks every pin that it
       cuts or joins for an M1 wire, and ``make d1-masks`` fails when a
       layer up to M1 differs as merged geometry (sections 4.1, 4.3
       and 5).
     - ``make d1-eco-bad`` (an M1 wire on a tapped net, an M1 patch in a
       routed net); ``make d1-masks`` and ``d1-masks-bad``
   * - R28
     - A set term taken from the unregistered ``rop_done_ready`` makes
       the flag's flop a port register, and a spare whose leaf arrives
       outside the port-register window fails the port-skew reading,
       which no tree change may mend.
     - minor
     - Every set and clear term comes from a register of D0 (status bit 6
       on offer, the ERRORS increment and the counter clear), so the flag
       and its delay line are no port registers (sections 3 and 4.3).
     - ``make d1-port-skew`` on D1's extracted layout (every port
       register within 13.1 ps of the mean); the sign-off's clock check
   * - E23
     - The specification places the clear-versus-rejection race on
       internal edges. The count falls at the end of cycle t + 3 after
       the handshake, and the clear after the cycle in which the register
       block performs the write, which the asynchronous ring hides from
       the ports. Read literally, the plan's test (a clear in the cycle
       of the completion) is wrong by the specification, since that
       clear acts three edges before the count and leaves bit 4 and
       ERRORS at 1. A netlist bench cannot probe the spare flops either.
     - serious
     - Section 6 of the interface specification states the outcome at
       the ports. For a rejected completion accepted while a CONTROL
       clear is in flight, STATUS bit 4 and the rejections in ERRORS
       agree afterwards (both 0 or both 1), and either outcome may
       occur. The plan's test becomes a sweep.
     - the ring run's ``flag_sweep`` group (52 acceptances around a
       clearing write, exactly one change from lost to counted); planted
       mutants ``set_wins`` and ``clear_late``
   * - E24
     - The specification states none of the three proofs, and the plan's
       fallback does not hold. Its cone link starts at tapped D0 nets
       (``xaddr != 1``, the run term, bits 1 and 4 before their last
       gate) that have no RTL counterpart and enter as free inputs, so a
       script that tapped ``xaddr == 1`` instead passes every link, the
       first holding the flag at 0. Holding the ID select off also
       leaves ID reads of every other bit unproved.
     - serious
     - The specification states the proofs. The direct proof of D1's
       final netlist is run first and ends with no answer, as D0's does,
       so the chain stands in. Its cone link runs back to registers and
       ports, its first link holds the new logic's inputs (the ID-row
       select and the flag) so that every output is compared, and the
       masked RTL proof masks ID bits 1:0 on ID reads and bit 4 on
       STATUS reads only.
     - D1 stepping specification, section 7; ``make d1-equiv-chain``
       and ``d1-equiv-chain-bad`` (the cones are cut at registers and
       ports, not at tapped nets)
   * - E25
     - Every listed test accepts one completion alone, and
       ``rop_done_status[6]`` then holds its value for several cycles on
       both sides of the handshake. A delay line one stage short or long
       in the RTL still sets the flag in every such test, and the masked
       RTL proof cannot see bit 4, so the mutants drawn in the change
       would survive.
     - serious
     - The tests add two completions accepted on consecutive edges with
       bit 6 differing, in both orders, and an ordinary completion
       accepted with a rejected one held off right behind it.
     - the ring run's ``flag_hold``, ``flag_after``, ``flag_alone`` and
       ``flag_stream`` groups; planted mutants ``set_stage_early`` and
       ``set_stage_late``
   * - E26
     - Section 5 of the interface specification still gives ID as
       0x485A4201, STATUS without bit 4 and CONTROL bit 0 as clearing
       the six counters only, and section 6 has no row for the flag. A
       bench written from the interface specification, which the
       requirements make the document to verify from, would expect D0's
       values from D1.
     - minor
     - The register table gives D1's ID and STATUS bit 4 for
       ``ymir_hzb_d1``, CONTROL bit 0 clears the flag as well, and
       section 6 gains the flag's row (E23).
     - interface specification, sections 5 and 6; every register check
       of D1's bench expects ID 0x485A4202
   * - E27
     - Software written for D0 that waits for STATUS to read 0 before
       the next command, or that matches ID against 0x485A4201, hangs or
       stops on D1 after one rejected command. Bit 4 stays set until a
       clear, and that clear also empties the counters. Nothing tells
       the integrator or the driver writer.
     - minor
     - The integration notes state that bit 4 is sticky, that an idle
       block reads bits 1:0 at 0, that bit 4 means something only where
       ID reads 0x485A4202, and that its clear also clears the six
       counters.
     - integration notes, section 14; the bench expects STATUS 0x10
       at the end of the runs with counted rejections
   * - E28
     - The specification gives no hold or transition figure for the
       change and no rule for mending it. The path from ``reject_1``
       through one inverter to ``reject_2`` is the change's shortest,
       and the plan mends short paths with spare buffers or inverter
       pairs, but cluster 38 already gives up three flops and eight
       gates and what is left there is not stated. The 40 um stretch
       is not derived against 110 ps.
     - minor
     - The specification gives hold at FF and transition for the new
       nets, names the spares left for mends, and gives the stretch
       from the measured transitions of the first layouts.
     - D1 stepping specification, section 6; the sign-off's hold and
       transition checks
   * - E29
     - The inverter taken in cluster 34 loads the QN pin of the
       ``rop_done_status[6]`` register, a port register of the ROP link,
       so its clock-to-pin path changes against the 400 ps output
       budget. The specification discusses the port window only for the
       flag's flops.
     - minor
     - The specification names this port path among the changed paths,
       and its output budget is read before and after the change.
     - the sign-off's slack check with the port budgets; the D1 stage's
       report of paths through the changed nets
   * - E30
     - The splice fails on a spliced net above M4 but not on one that
       uses M1, and the router's pin access can draw an M1 patch or place
       a V1 whose M1 enclosure runs past the end of the pin. The frozen
       check lists the changed nets as exceptions on M1, so only
       ``make d1-masks`` would see such a shape, late and with no bad
       case run.
     - minor
     - The splice fails on any M1 shape of a spliced net other than a V1
       enclosure inside the cell pin's M1 shape, and the frozen
       exception covers only those enclosures.
     - ``make d1-eco-bad`` (the splice refuses an M1 patch);
       ``make d1-masks-bad`` (an M1 box refused)
   * - E31
     - After a tool update or a different thread count,
       ``make d1-base`` stops as it should, but D1 then cannot be built
       at all, since no routed database is committed. The specification
       does not state the tool versions and thread counts with which D0
       reproduces its digests.
     - minor
     - The specification names the tool versions (``tools/README.rst``)
       and the thread count of 8 with which D0 reproduces its digests.
       On a mismatch the build stays stopped until that toolchain is
       restored, since no other D0 matches the wafers.
     - D1 stepping specification, section 4.2; ``make d1-base-bad``
   * - E32
     - The specification names the change list, the mask list and the
       marked spare-cell map, but not D1's own views. An integrator
       left with D0's Liberty, LEF and SPEF would time the new port
       load of E29 wrongly, and the mask shop is not told which masks
       are D0's reused ones.
     - minor
     - A hand-off section lists D1's views replacing D0's, the new masks
       (V1, M2, V2, M3, V3 and M4) and the reused masks with D0's
       digests, and refers to the software notes of E27.
     - integration notes, section 14; ``make handoff-d1``
