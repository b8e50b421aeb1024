.. ----------------------------------------------------------------
.. verification.rst  Bench, model, coverage and mutants
.. ----------------------------------------------------------------

=========================
Ymir-HZB verification
=========================

1 Bench and model
=================

The self-checking bench ``ymir_hzb_tb`` drives the block through its ports
only. Every expected write, status and register value comes from the
bit-exact model (``model/hzb_model.py``) through the case files in
``tests/cases``, which ``model/gen_cases.py`` writes and ``--check``
compares. The bench holds an L2 slave with latency, back-pressure and error
injection, a ROP model, a ring master that keeps one access outstanding, an
AXI4 protocol checker and a watchdog. The L2 and ROP models reset with
``core_rst_n``.

The runs are given in the table below.

================ ==============================================================
Run              Content
================ ==============================================================
``workload``     4,608 clear and one-plane tiles, then 1,024 raw tiles, at 480
                 cycles of read latency; prints both throughput figures
``plane``        one- and two-plane tiles with the review's gradient values,
                 subnormals, overflow, cancellation and clear values
``raw``          raw tiles with random words, and tiles whose words share their
                 upper bits, across signed zeros, NaNs and infinities; one
                 tile per lane in which a word falls one LSB short of the
                 lane's bound
``edges``        1920x1080 pixels, 70 x 37 tiles, 1, 63, 65, 4095 and 4096
                 tiles wide, 1 x 1, rejected and exactly fitting descriptors,
                 an exact metadata fit right after a rejected descriptor
``conflict``     more than 256 metadata lines, slow write window, and review
                 case S1 (600-cycle write stall, fills ahead of a depth beat)
``backpressure`` ready patterns 1,1,0 and 1,0,1, read and write errors, a
                 command whose every fill fails
``back2back``    overlapping commands with errors in the overlap
``ring``         every register, undefined address, passing packets
``reset_core``   core resets at the minimum length in four traffic states,
                 long core resets across register accesses
``reset_ring``   ring resets in mid-traffic and in each ring cycle of a
                 crossing
``reset_both``   both resets together from a random start state
``counters``     64 passes over 1,024 raw tiles, so TILES and RAW_TILES end at
                 exactly 2^16 (about 277,000 cycles)
================ ==============================================================

The workload counts 8 (n - 1) tiles over the cycles from a command's first
to its last level-0 line write. Hit latency cannot be seen at the ports, so
the bench bounds the time from a command's first fill beat to its first depth
read at 14 cycles instead (measured 11).

A second bench, ``ymir_hzb_port_tb`` (``tests/ymir_hzb_port_tb.sv``),
checks two rules at the ports that the locked bench does not measure. Its
own L2 slave answers each ID in order after a fixed latency, and no data
is checked. Its runs are given in the table below.

================ ==============================================================
Run              Content
================ ==============================================================
``outstanding``  One 96 x 56-tile command (42 metadata lines) with reads
                 answered after 600 cycles on ID 0 and 200 on ID 1, and B
                 after 400. No cycle may hold more than 512 depth reads, 8
                 fills or 32 writes outstanding (integration notes, section
                 3.2), and each count must reach its limit.
``reset_walk``   A core reset in each cycle from a command's acceptance to
                 eight cycles after its first fill appears on AR (cycles 0
                 to 28). Each reset is followed by 500 cycles without a
                 request or a completion. A last command must complete and
                 fill from its own metadata base first.
================ ==============================================================

A0's sign-off takes this bench for coverage and mutants as well, though a
release counts the locked bench alone. ``make port-rules`` runs it in the
simulator on the RTL, and ``make port-rules-bad`` on the two planted faults
of section 2.

2 Coverage and mutants
======================

All runs together reach the bars of the sign-off command for line and branch
coverage. The default draw of the mutant run catches 26 of 30 mutants and
19 of 20 in control logic, with one control mutant proved equivalent. Its
survivors, given in the table below, were each examined, and none can be
reached by legal stimulus or by a run of bench length.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Reason
   * - ``hzb_merge`` level-1 presence of the held leaf stuck at 0
     - Absence comes only from the surface edge, and the first child of a
       2 x 2 group is its top-left tile, so the held presence never changes
       the fold.
   * - ``hzb_ring`` core-reset term of the response error stuck at 0
     - A legal core reset (16 ns or more) keeps the synchronized reset high
       for at least three ring cycles, so the response cycle sets the error
       through its other term.
   * - ``hzb_fetch`` raw last-beat flag stuck at 1
     - Extra loads rewrite the reducer's tree with partial results of the
       same tile before its final load; the fixed pipelines never stall, so
       the fetch unit takes the final one.
   * - ``hzb_meta_cache`` victim pointer written at the wrong set
     - Each set then cycles over two ways instead of four, and lines are
       evicted 128 lines after their fill, while the walker uses lines in
       order at most eight ahead.
   * - ``hzb_csr`` ERRORS bit 18 stuck at 0
     - It takes 2^18 failed commands, far beyond a bench run.
   * - ``hzb_cmd`` multiplier step of the level-6 size stuck at 1
     - The multiplier holds the level-6 operands from step 4 on, so the
       earlier loads are overwritten before the value is read at step 13.

A second draw with seed 7 (``--seed 7``) caught 27 of 30 mutants, with
one more set aside by rule, and 18 of 20 in control logic. Its five
survivors are given in the table below. Three are caught by the tests added
for them, and two cannot be told from the design by legal stimulus.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor (seed 7)
     - Outcome
   * - ``hzb_plane_eval`` trailing-zero count of the first low sum, constant
       1 of a level-2 lower pair inverted
     - Equivalent. The count reads two low, so the sticky bit is also set at
       alignment distances of z + 2 and z + 3 (z the true count). At z + 3
       the lowest one already lands in the sticky position, and at z + 2 in
       the round position. The sum then changes only in its two lowest
       bits, which stay nonzero, so the rounding is the same, and the
       normalizing shift is at most 2 for a distance of 2 or more. A
       directed simulation of the unit over 4 million planes showed no
       difference for any group, and the same stimulus finds the opposite
       fault (a count two high).
   * - ``hzb_reset_sync`` first flop of the ring reset synchronizer never
       reset
     - Equivalent under the interface specification. The flop keeps its 1
       through a ring reset, so the ring node leaves reset at the second
       ``ring_clk`` edge after ``ring_rst_n`` rises instead of the third. Only
       a ``ring_in`` word sampled at that edge could show it, and the
       interface specification (section 7) allows the first transfer at the
       third edge.
   * - ``hzb_csr`` carry flag of RAW_TILES part 1 loaded from part 3
     - Caught by the ``counters`` run, where RAW_TILES reads 0 instead of
       0001_0000.
   * - ``hzb_cmd`` half block count loaded in every preparation step but
       step 7
     - The metadata range check then adds the low 13 bits of the previous
       command's half block count. Caught by the last two commands of
       ``edges``, a rejected 1920x1080 descriptor (NB = 510) and a 1 x 1
       tile whose metadata ends exactly at 2^32, which the mutant rejects.
   * - ``hzb_reducer`` LSB term of the lane maximum compare stuck at 1
     - The lane then takes a word one LSB below its maximum. Caught by the
       ``raw`` tiles in which one lane holds 3F40_0001 and then 3F40_0000,
       and another lane 3E00_0000 and then 3E00_0001.

With these tests a rerun of the same draw catches 28 of 30 mutants, one set
aside, and 20 of 20 in control logic, so only the two equivalent mutants
survive. The ``counters`` run takes about 5 s of the bench's 8.3 s of
simulation, and it alone sets the largest cycle count of a run (277,153).

Two one-line faults outside these draws pass every run of the locked bench,
as the sign-off's bench check on a patched copy of the RTL showed for each.
The second bench catches both, and ``make port-rules-bad`` plants each from
``tests/cases`` and requires its run to fail with its own report.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fault
     - Outcome
   * - ``hzb_walker`` count of prefetched lines reset to all ones instead
       of zero (``fault_pf_ahead.patch``)
     - The prefetch then runs nine lines ahead, so nine fills are
       outstanding on ID 1 at the start of every walk. The locked bench
       counts outstanding reads but holds them to no limit. ``outstanding``
       fails at cycle 61 with nine fills.
   * - ``hzb_cmd`` walk-start pulse without reset
       (``fault_walk_start.patch``)
     - A core reset then keeps the pulse as it finds it. A reset in the one
       cycle after a walk starts, or a pulse that starts high at power-up,
       makes the walker start that walk again after the reset with no
       command. ``reset_walk`` fails at the reset 18 cycles after
       acceptance, with a fill request on AR from the aborted command's
       metadata base.

With the second bench the default draw catches the same 26 of 30 and 19
of 20, with the same survivors (sign-off mutant run at ``503d2de``).

3 Fast grade
============

The fast grade is verified by the same bench, which is locked from this
grade on, on the grade's RTL (A0's with ``fast/rtl.patch``) at a period of
0.8 ns. Three runs take the grade's own cases from ``tests/cases/fast/``,
and the other nine take the shared ones. The table below lists the
differences.

================ ==============================================================
Run              Grade's case
================ ==============================================================
``workload``     the same commands at 534 cycles of read latency (426.7 ns)
``conflict``     the same commands with latencies up to 534 cycles
``reset_both``   the same commands, with the ring traffic seeded by the case
================ ==============================================================

At 534 cycles the 640-entry queue gives 993 plane and 250 raw tiles per
kcycle, the figures that A0 gives at 480 cycles with 512 entries. The
``reset_both`` run with the shared case fails at 0.8 ns through a race of
the bench itself (design review, F7). It stays a listed miss (``make
fast-reset-race``), and the grade's case seeds the ring traffic with the
case's own number, which passed from 20 of 20 start states. With random
starts, 20 seeds each of ``reset_core``, ``reset_ring`` and ``ring`` on
the grade's RTL passed.

The default draw of mutants on the grade's RTL catches 26 of 30 and 19 of
20 in control logic, each with one more proved equivalent. Its five
survivors are five of the six survivors of A0's default draw above, in
modules that the patch leaves as they are, and the reasons given there
hold at 0.8 ns: none depends on the period or the queue depth. The grade
reaches 99.5% of lines and 99.2% of branches.

Release 1.2 puts a clock gate in front of each of the grade's macros,
enabled by the macro's chip enable (specification, section 10.5). On that
RTL every bench run passes, coverage stays at 99.5% of lines and 99.2% of
branches, and the default draw catches the same 26 of 30 and 19 of 20,
with the same five survivors. One drawn mutant lies in the SRAM wrapper,
line bank 3's enable inverted at the macro's ``ce_in``, and the bench
catches it. A mutant that held a macro gate's enable high would change no
function, since the macro would then see ``ce_in`` low on the added edges
and keep its output, so such a survivor would be equivalent; none was
drawn. The four-state run after reset and the scan shift through all eight
chains pass on the grade's final netlist, with the macro gates' test
enable on ``scan_en``.

4 B1 stepping
=============

B1 is verified on the patched RTL (A0's with ``eco/b1_rtl.patch``) with a
copy of the bench and the model that B1's test patches change to the
overlap rule (B1 plan, section 5.1). The bench copy also gains a run that
resets the core a set number of cycles, or a set number of depth reads,
after a command is taken. B1's twelve runs are its two own and ten of the
released ones:

================ ==============================================================
Run              Content
================ ==============================================================
``overlap``      every range end touching and at its smallest overlap, each
                 containment, depth and metadata overlapping, ends at 2^32,
                 out of range and overlapping, the second slot behind a
                 running command, an accepted command behind a rejected one
``limits``       4096 x 3928 and 4016 x 4008 tiles accepted (first fills and
                 64 depth reads, then a core reset), 4096 x 3929 rejected,
                 core resets in cycles 1, 6 and 12 of a check and in the
                 second slot
released         ``workload``, ``plane``, ``raw``, ``edges``, ``conflict``,
                 ``backpressure``, ``back2back``, ``ring``, ``reset_core``,
                 ``reset_both``
================ ==============================================================

``make b1-released-bench`` runs all twelve released runs on the patched
RTL with B1's bench copy. They pass, and no descriptor of the released
case files changes its verdict under B1. A0's bench on ``tb/`` passes
unchanged. All runs together simulate in about 4 s.

The runs reach 99.66% of lines (1453 of 1458) and 99.33% of branches
(597 of 601). Mutants are drawn in the command unit (the sign-off cannot
keep the top, ``hzb_sync`` and ``hzb_sram`` out of the draw). The bench
catches 28 of 30 and 18 of 20 in control logic. Mutant 96, which made the
queue take a second command only when idle, survived a first version of
the cases and is caught by the second-slot case of ``limits``, which
offers its command 40 cycles after the running one. Four survivors remain,
and no output shows them:

============== ================================================================
Mutant         Why no output shows it
============== ================================================================
11             ``nb_half`` loads at every step instead of step 7; NB no longer
               changes by then
90             ``lines6`` loads at every step instead of step 9; likewise
29             ``pyr_end[22]`` cleared on its hold path; it acts only after
               step 16, the last that reads ``pyr_end``
107            ``prep_slot`` toggles in every cycle; the check takes an even
               number of cycles, so the slot is right whenever it is read
============== ================================================================

The sign-off's mutant proof did not settle them within its time, so they
stand as survivors, within the bars. The released bench refuses every B1
case at load, and RTL copies with a closed compare at the depth end or the
metadata base, or with the carry of the depth or pyramid end dropped, each
fail the ``overlap`` run (seen once, by hand, outside the project's
targets).

The decision of the command unit is also proved from the descriptor's
fields by a chain of induction proofs (``make b1-formal-chain2``, smtbmc
with z3, about 6 minutes). A queue lemma shows that the unit prepares
exactly the fields of the descriptor accepted in order. A product lemma
shows that every stage of the multiplier holds its part of the product,
and a decision lemma shows the sums, range ends and verdict at each
preparation step. Each lemma is assumed by the next, with the multiplier
and the rule's offset chain cut. ``make b1-formal-chain2-bad`` plants a
slot swap, a dropped product bit, a dropped depth carry, a rounded level
size, a closed compare, a short pyramid bound and a short multiplier, and
each ends its proof with a failing trace from reset.

5 D0 derivative
===============

D0's RTL is B1's patched copy and its bench is B1's bench copy with B1's
case files, so its bench, coverage and mutants are B1's (section 4),
run again by D0's sign-off on D0's configuration. What D0 adds is in the
layout, and its own checks are listed below.

============================ =======================================================
Check                        Content
============================ =======================================================
``d0-check-floorplan``       utilization 60% +- 3, keep-outs, pin sides and order,
                             layers, chains, SLVT share, and the spare cells: count,
                             kinds, ties, outputs free, core and ring flops, every
                             standard cell within 25 um of a cluster
``d0-check-floorplan-bad``   15 planted faults, 4 of them in the spare cells, each
                             found
``d0-equiv``                 placed netlist, with spares and chains, against the
                             patched RTL with ``scan_en`` at 0
``d0-equiv-final``           final netlist against the placed one
``d0-scan-shift``            shift through all eight chains of the final netlist,
                             spare flops included
``d0-four-state``            no unknown control output after both resets, on the
                             patched RTL and the final netlist
``d0-port-skew``             port registers within 30 ps of the mean, mean insertion
                             within 303 ps, clock pins within 110 ps
``d0-spare-map``             the spare-cell map, refused on a signal wire on M1, an
                             untied spare input or a spare flop off its chain;
                             ``d0-spare-map-bad`` plants the first two
``d0-hold-share``            hold buffers under 8% of the cell area
``d0-flavors``               SLVT at most 25% of the final layout's cells, without
                             and with taps, fill and decap; ``d0-flavors-bad``
                             plants one cell over each share
============================ =======================================================

A spare flop takes D from its cluster's tie net, so with ``scan_en`` at 0
it holds 0 after its first clock and drives only the next flop's scan
input. It reaches no output while ``scan_en`` is 0, so the equivalence
proofs hold without it, and the scan shift and the four-state run treat
it as any other flop of its chain.

6 D1 stepping
=============

D1's bench and model are B1's with D1's patches after them, and D1's
groups of checks ride in the ring run (D1 stepping specification, section
8). The run record of D1 (runs 33 to 35) gives the results. D1's own checks
are listed below.

============================ =======================================================
Check                        Content
============================ =======================================================
``d1-model-test``            the patched model's self-test and D1's case file
``d1-bench``                 the twelve runs, coverage and the sign-off's mutants
``d1-mutants``               14 planted mutants of the change, each caught by a run,
                             and the unmutated copy passing
``d1-base``                  the rebuilt D0's DEF and 20 base layers equal to the
                             released digests; ``d1-base-bad`` plants a moved cell
                             and an M1 box
``d1-eco-bad``               six planted faults of the ECO script's and the
                             splice's inputs, each refused
``d1-masks``                 only V1 to M4 changed against D0, as merged geometry;
                             ``d1-masks-bad`` plants V1 and M2 shapes, an M1 box
                             and a V1 cut inside a pin
``d1-equiv-masked``          D1's RTL against B1's with ID bits 1:0 and STATUS
                             bit 4 masked; ``-bad`` plants three changes elsewhere
``d1-equiv-chain``           the final netlist against the RTL in links;
                             ``-bad`` plants a wrong connection in each link
``d1-scan-shift``            shift through all eight chains of D1's netlist
``d1-four-state``            no unknown control output after both resets, on D1's
                             RTL and final netlist
``d1-port-skew``             port registers and mean on the extracted final layout
``d1-spare-map``             the spare-cell map with the 18 taken spares marked
``d1-hold-share``            hold buffers under 8% of the cell area
``d1-flavors``               SLVT share of D1's final layout, as ``d0-flavors``
============================ =======================================================

The sign-off's mutants of D1 are drawn in the register block and the
modules that the check can't keep out. They pass at the bars (26 of 30 and
14 of 20 in control), and the ten survivors lie outside the change: six in
the crossing's settle logic after a core reset, which no legal stimulus
reaches, and four that show only after 2^16 or 2^24 counts of a counter.
