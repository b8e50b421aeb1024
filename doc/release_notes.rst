.. ----------------------------------------------------------------
.. release_notes.rst  Releases 1.0 to 1.5 of Ymir-HZB
.. ----------------------------------------------------------------

======================
Ymir-HZB release notes
======================

Ymir-HZB is released in levels built from one frozen RTL, which share the
outline of 507.6 x 86.4 um (core 505.4 x 84.2 um), the pin order, the power grid and
the clock tree design. A0 is the first layout. B0 re-signs A0's layout at
10 ps of hold uncertainty and 110 ps of transition through an ECO stage.
The fast grade ``ymir_hzb_fast`` runs A0's RTL with ``fast/rtl.patch`` at
1.25 GHz, and B1 adds overlap rejection to B0's layout as a functional ECO.
D0 lays B1's design out anew, with spare cells, in a shorter strip of
396.0 x 86.4 um, and D1 is a metal-only stepping of D0 on its spare
cells. The RTL of A0 and B0 is frozen at ``d7350f1``.

Every figure is at SS (0.63 V, 100 C) with 5% OCV unless marked, and every
figure that involves a macro rests on its typical-only view and is an
estimate. A release run rebuilds a level from a clean clone, runs the
level's own checks and then its whole sign-off with
``SIGNOFF_FLAGS=--release``. It compares its main figures with
``runs/signoff.csv`` (the record check) instead of writing them, and its
lock check compares the project's files with the locked copies where the
clone can find them.

1 Release 1.0: A0 and B0
========================

1.1 Delivered
-------------

Release 1.0 released A0 and B0. It closed the specification and its review
tables (the B0 plan's included), the reference model, the RTL, the bench
with coverage and two mutant draws, and the constraints of both modes and
both revisions. It also closed the flow to GDS with scan, clock tree, a
power grid sized from the measured drop and routing with no overflow, the
B0 ECO stage, the hand-off views and pin orders, and the sign-off of A0
and of B0.

The project's own checks were closed with it. They are the floorplan and
scan targets, port skew and clock-pin slew, scan shift, four-state, and
B0's hold-buffer share and frozen registers. B0's netlist is proved
against the RTL as a chain of three equivalence proofs (``make
b0-equiv-chain``), because the single proof is inconclusive once the clock
gates are copied to the leaves (8,141 registers stay unpaired).

1.2 Sign-off runs
-----------------

The release runs are listed below. Both final layouts are identical, byte
for byte, to those of the recorded runs 7 (A0, commit ``a64d414``) and 8
(B0, commit ``31ed27d``), whose figures stand in ``runs/signoff.csv``.

===== ===== ========= ============================================ ================ ==================
Run   Level Commit    Command                                      Final DEF        Verdict
===== ===== ========= ============================================ ================ ==================
9     A0    ded82c8   ``make signoff-a0 SIGNOFF_FLAGS=--release``  ``5f5ad3c2...``  SIGNOFF PASS, 30
10    B0    44e2b68   ``make signoff-b0 SIGNOFF_FLAGS=--release``  ``43e72bac...``  SIGNOFF PASS, 31
===== ===== ========= ============================================ ================ ==================

Run 9 rebuilt A0 from RTL to GDS and passed 30 checks, the record check
among them, with none failed. Run 10 rebuilt A0 and then B0 from it, passed
the project's checks of B0 and 31 checks of the sign-off, with none failed.
Between the two commits only equivalence targets, B0's checks and
documents changed (run record, runs 9 and 10).

1.3 Figures
-----------

The main figures of both runs are given below. They equal those of runs 7
and 8, and the A0 and B0 columns of the table in section 4.3 hold for
release 1.0 as well.

================================ ================ ================
Figure (uncertainty)             A0, run 9        B0, run 10
================================ ================ ================
Setup slack                      +64.2 ps         +64.4 ps
Hold slack at FF                 +8.7 ps (5 ps)   +3.7 ps (10 ps)
Worst data-net transition        118.4 ps         102.4 ps
Mean core clock arrival          343.2 ps         same tree
IR drop, VDD and VSS             1.50%, 1.46%     1.50%, 1.46%
Power, workload                  82.05 mW         82.08 mW
Change against A0                --               414 added, 70 resized,
                                                  18 moved (0.63%)
================================ ================ ================

1.4 Open at release
-------------------

The routed mean clock arrival was 3.2 ps over the plan's derived budget of
340 ps (pending row ``clock-insertion``). That budget is no limit of the
specification, and the sign-off's clocks check passes. ``make
clock-split`` showed that the router draws the trunk's double-width rule
at the least width, since M6 and M7 allow no 0.064 um wire, so the
trunk's long wires gain 20 ps over the tree stage's estimate. Trial run 11,
with the rule at 0.16 um, read 336.4 ps but lost 24.5 ps of setup slack
and left the tree stage's estimate at 359.9 ps. Release 1.0 therefore kept
run 9's tree.

The B0 stage's hold repair and setup sizing had not been exercised by any
layout, because A0 left no hold miss at 10 ps.

2 Release 1.1: the fast grade
=============================

2.1 Delivered
-------------

Release 1.1 added the fast grade ``ymir_hzb_fast`` to A0 and B0. It runs at
1.25 GHz for 20 Gb/s GDDR6 in the same outline, ports and pin order, on
A0's RTL with ``fast/rtl.patch`` (a 640-entry tile queue). The release
closed the fast grade's review tables, the constraints of all three
levels, the hand-off views and pin orders of all three levels, the
hold-buffer shares, the equivalence proofs of every level and the sign-off
of all three levels. The fast grade's outline, pins and feed points equal
A0's, and its generated pin orders equal ``doc/pins`` (sign-off rebuilt
check).

2.2 Sign-off runs
-----------------

The fast grade was recorded by run 16, ``make signoff-fast
SIGNOFF_FLAGS=--record`` on commit ``691c5a3`` with run 14's layout, which
gave SIGNOFF PASS with 29 checks. The three release runs below followed
one another, each from a clean clone in the project's own folder and each
with ``SIGNOFF_FLAGS=--release``.

===== ============ ========= ========================= ================ ===================
Run   Level        Commit    Command                   Final DEF        Verdict
===== ============ ========= ========================= ================ ===================
17    A0           7b50940   ``make signoff-a0``       ``5f5ad3c2...``  SIGNOFF PASS, 30
18    B0           0e1be4f   ``make signoff-b0``       ``43e72bac...``  SIGNOFF PASS, 31
19    fast grade   2c47f82   ``make signoff-fast``     ``6c3ca612...``  SIGNOFF PASS, 30
===== ============ ========= ========================= ================ ===================

A0's and B0's final layouts are those of release 1.0, so A0 and B0 are
unchanged. Later commits touch no RTL, constraint or layout script of A0
or B0. They add the grade's include and CI folder to the Makefile, give
B0's constraint generator a shared file writer and B0's check a mode for
one layout (B0's generated files and report unchanged), and add the
grade's row to ``signoff/pending``.

2.3 Figures
-----------

The fast grade's figures of run 16 are given below. Run 19 rebuilt the
layout byte for byte and gave the same figures. A0 and B0 are as in
section 1.3.

================================ ==================================================
Figure                           Fast grade, run 16
================================ ==================================================
Setup slack at 800 ps            +14.4 ps
Hold slack at FF                 +5.9 ps (10 ps)
Worst data-net transition        94.2 ps
Port registers around the mean   16.5 ps
Mean core clock arrival          337.0 ps
Clock-pin slew                   36.1 ps TT, 56.2 ps SS
IR drop, VDD and VSS             1.66%, 1.62%
Power, workload                  92.7 mW
Cells, synthesis and placed      66,396 and 90,221
SLVT share                       1.03% (clock buffers only)
Routing overflow                 3 edges over the adjusted capacity, none short
Hold buffers, cell area          2.98%
Plane and raw tiles per kcycle   993 and 250
================================ ==================================================

The grade's worst setup path runs from ``rop_done_ready`` into the command
unit through five hold buffers, which the input's minimum delay of 0 ps
asks for at FF.

2.4 Open at release
-------------------

The items below stayed open.

- ``clock-insertion`` as in section 1.4. A rule of 0.16 um also read
  332.8 ps on the fast grade (run 15) but lost setup slack, so every level
  keeps the released rule. The fast grade's own tree reads 337.0 ps.
- ``reset-race``. The locked bench's ``reset_both`` run with the shared
  case fails on the fast grade at 0.8 ns (``make fast-reset-race``),
  through a race of the bench itself between a ring response and its
  judgement (design review, F7). The grade's own case seeds the ring
  traffic and passes.
- The B0 stage's trial at 20 ps of hold and 82 ps of setup uncertainty
  (``make b0-stress``, run 12) closed 173 hold endpoints and a -6.9 ps
  setup miss and routed clean, but stops on two nets that the timer leaves
  without parasitics after the hold repair. The fast grade's hold repair at
  10 ps met no such fault.
- The L2 slice's acceptance of 640 reads on ID 0, which the fast grade
  needs, is a requirement on the partition (integration notes, section
  3.2) that the locked bench cannot test.

A whole ``make signoff`` of all three levels in one clone was not run. The
three release runs cover the same targets from three clones.

3 Release 1.2: the fast grade's power
=====================================

3.1 Delivered
-------------

Release 1.2 recovered the fast grade's power, and A0 and B0 were released
as in 1.1. The grade draws 66.99 mW at SS on its workload, against the
goal of at most 83.4 mW and 92.71 mW in release 1.1. Each of its macros is
now clocked only in the cycles that enable it, through a clock gate in the
SRAM wrapper of the grade's patch (specification, section 10.5). The
flow's final stage buffers any data net that the extracted routing brings
within 5 ps of the transition limit.

The release closed the fast grade's power (its breakdown, the plan, review
findings P1 to P6, the macro clock gates and the final stage's slew
repair) and the hand-off's timing, IR-drop and power reports of every
level.

3.2 Sign-off runs
-----------------

Run 20 repeated the sign-off's power check on release 1.1's layout at
commit ``70836b3`` and gave 92.711 mW. Its breakdown (``make
fast-power-breakdown``) put 66.7% of that in the macros, of which 25.4 mW
went to macros in cycles that accessed nothing. Run 21 (commit
``8cbd288``) built the macro clock gates. Its sign-off measured 66.99 mW
but failed the electrical check on one net at 115.3 ps against 110 ps.
The final stage's slew repair was added for it, and run 22 passed. The
tree stage's estimate (``make fast-power-estimate``) gave 66.20 mW.

The grade was signed off by ``make signoff-fast SIGNOFF_FLAGS=--record``
in run 22 (commit ``ef5dc13``, SIGNOFF PASS, 29 checks). Release run 23
rebuilt it from a clean clone of commit ``e91c890`` to the same final DEF
and gave SIGNOFF PASS with ``--release`` (29 checks, the record check
holding every figure to ``runs/signoff.csv``). That clone stood outside the
project's folder, so its lock check had no locked copy to compare and was
not applicable. Run 22 compared the lock and passed it. A0 and B0 are
unchanged. Their release 1.1 runs 17 (commit ``7b50940``, 30 checks) and
18 (commit ``0e1be4f``, 31 checks) stand, and the later commits rebuild
A0's final DEF byte for byte (``5f5ad3c2...``) and B0's stage from it
(``43e72bac...``).

3.3 Figures
-----------

The fast grade's figures before and after the power recovery are compared
below.

================================ ================================ =========================================
Figure                           Release 1.1 (run 16)             Release 1.2 (run 22)
================================ ================================ =========================================
Setup slack at 800 ps            +14.4 ps                         +40.3 ps
Hold slack at FF (10 ps)         +5.9 ps                          +6.5 ps
Worst data-net transition        94.2 ps                          97.3 ps
Port registers around the mean   16.5 ps                          12.0 ps
Mean core clock arrival          337.0 ps                         331.4 ps
Clock-pin slew                   36.1 ps TT, 56.2 ps SS           37.2 ps TT, 58.5 ps SS
IR drop, VDD and VSS             1.66%, 1.62%                     1.01%, 0.98%
Power, workload                  92.7 mW                          67.0 mW
Cells, synthesis and placed      66,396 and 90,221                66,237 and 91,279
SLVT share                       1.03%                            0.96%
Routing overflow                 3 edges over the adjusted        0 short (5 edges over the adjusted
                                 capacity, none short             capacity, all with free tracks)
Hold buffers, cell area          2.98%                            3.42%
================================ ================================ =========================================

The saving is what the macros' typical-only models charge for their clock
pins. A compiled SRAM that gates its array on chip enable would save less
(specification, section 10.5), so the figure is no silicon estimate.

3.4 Open at release
-------------------

The slew repair's refusal of clock pins has not been seen on a bad input,
because its bad input is refused at the ports first. The power measures
that the goal did not need (clock gates on holding register groups, a
smaller tree, downsizing, the Vt mix) were estimated from run 20 and not
built (specification, section 10.5). The items of section 2.4 stayed open.

4 Release 1.3: the B1 stepping
==============================

4.1 Delivered
-------------

Release 1.3 added B1, which rejects a descriptor whose pyramid range
overlaps its own depth or metadata range (interface specification,
section 2, and B1 stepping plan). The change is ``eco/b1_rtl.patch`` on a
copy of the frozen RTL. It adds four compares in the command unit's last
check step and no register.

``make b1`` synthesizes the patched copy and copies the fan-in cones of
the five registers that change into B0's final database. It removes the
33 dead gates, places the 240 copied cells with every cell of B0 locked,
routes the changed nets and repairs to B0's limits with 72 buffers. No
cell of B0 is moved or resized, and ports, pins, outline and clock tree are
B0's. B1's outline, pins and feed points equal A0's, and its generated pin
orders equal ``doc/pins`` (sign-off rebuilt check).

The release closed B1's plan and review findings E1 to E15, the RTL and
test patches, B1's case files, coverage and mutants on the patched RTL
(``make b1-bench``), the ECO stages, the proofs of the patch and of B1's
netlist, and B1's sign-off and hand-off views. The proofs are the command
unit's decision against the rule in 34-bit bytes on z3 (``make
b1-formal``), the patched RTL with the term tied low and with the term as
a free input against the released RTL, and B1's netlist against the
patched RTL in three links (``make b1-equiv-chain``). Each has a bad input
that fails.

4.2 Sign-off runs
-----------------

The runs of the release are listed below.

===== ========== ========= =========================================================== ==============================
Run   Level      Commit    What ran                                                    Verdict
===== ========== ========= =========================================================== ==============================
24    B1         8625df6   ECO of the RTL synthesized at 888.8 ps, repair stopped      -203.1 ps setup
25    B1         8625df6   ECO of the RTL synthesized at 500 ps                        frozen check failed
26    B1         8625df6   ECO with B0's cells locked, the B1 layout                   +30.8 ps setup
27    B1         71d3027   whole sign-off of run 26's layout, recorded                 SIGNOFF PASS, 30
28    B1         5c173d2   release rebuild, B1's sign-off without its bench copy       SIGNOFF FAIL
29    B1, A0, B0 a108ce4   release sign-off of B1, A0 and B0 with the lock check       SIGNOFF PASS, 31, 30, 31
===== ========== ========= =========================================================== ==============================

Run 25 moved two cells of B0, so run 26 repeats the ECO with every cell of
B0 locked, and it was rebuilt unchanged at commit ``140c343``. Run 27 was
``signoff run signoff/ymir_hzb_b1.toml --record`` after ``make
b1-own-checks``. In run 28 only CI's bench target built B1's
patched bench copy, so every check of B1's sign-off that runs the bench
failed. B1's own checks build it since commit ``a108ce4``.

Release run 29 (``make signoff SIGNOFF_FLAGS=--release`` in one clean
clone of commit ``a108ce4`` beside the project's folder, so that the lock
check applied to every level) rebuilt all four levels' final DEFs byte for
byte (A0 ``5f5ad3c2...``, B0 ``43e72bac...``, B1 ``747fd0ee...``, fast
grade ``0e0d87c1...``). It gave SIGNOFF PASS for B1, A0 and B0 with their
lock and record checks. The fast grade's sign-off was stopped unfinished,
and its release run 23 stands. A0, B0 and the fast grade are as in release
1.2, whose runs 17 (A0, commit ``7b50940``), 18 (B0, commit ``0e1be4f``)
and 23 (fast grade, commit ``e91c890``) stand beside run 29.

4.3 Figures
-----------

The table below gives the specification's targets against the released
results, with the source of each row. A0 figures come from run 17, B0
figures from run 18, B1 figures from run 27 and the fast grade's from run
22, unless another source is named, and each release run's record check
held its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 20 18 13 13 13 13 10

   * - Target
     - Limit
     - A0 (run 17)
     - B0 (run 18)
     - B1 (run 27)
     - Fast grade (run 22)
     - Source
   * - Core clock setup, every corner and mode
     - slack >= 0 at 888.8 ps (fast grade 800 ps)
     - +64.2 ps
     - +64.4 ps
     - +39.1 ps
     - +40.3 ps
     - sign-off slack
   * - Hold, every corner and mode
     - slack >= 0 (A0 5 ps, B0, B1 and fast grade 10 ps uncertainty)
     - +8.7 ps
     - +3.7 ps
     - +3.7 ps
     - +6.5 ps
     - sign-off slack
   * - Max transition on data nets
     - 150 ps (A0), 110 ps (B0, B1, fast grade)
     - 118.4 ps
     - 102.4 ps
     - 102.4 ps
     - 97.3 ps
     - sign-off electrical
   * - Port registers around the mean clock arrival
     - 30 ps in the plan; the sign-off allows 5% of the period
     - 7.9 ps
     - 7.9 ps
     - 8.0 ps
     - 12.0 ps
     - sign-off clocks
   * - Mean core clock arrival at SS (plan budget)
     - 340 ps
     - 343.2 ps (open)
     - same tree
     - same tree
     - 331.4 ps
     - sign-off clocks; 329.3 ps (A0) at the tree stage
   * - Clock-pin slew
     - 60 ps at TT (sign-off), 110 ps at SS (plan)
     - 36.3 ps TT, 56.5 ps SS
     - same tree
     - same tree
     - 37.2 ps TT, 58.5 ps SS
     - sign-off clocks, ``make port-skew``
   * - Static IR drop
     - 3% per rail
     - VDD 1.50%, VSS 1.46%
     - VDD 1.50%, VSS 1.46%
     - VDD 1.50%, VSS 1.46%
     - VDD 1.01%, VSS 0.98%
     - sign-off ir
   * - Outline (die area goal)
     - at most 43,860 um2
     - 43,857 um2
     - same
     - same
     - 43,857 um2
     - sign-off goals
   * - Plane throughput at the worst read latency
     - at least 980 tiles per kcycle (480 cycles; fast grade 534)
     - 993
     - same RTL
     - 993
     - 993
     - bench ``+test=workload``
   * - Raw throughput
     - at least 245 tiles per kcycle
     - 250
     - same RTL
     - 250
     - 250
     - bench ``+test=workload``
   * - Cells (synthesis / placed)
     - about 50,000 planned, 100,000 ceiling
     - 63,655 / 79,891
     - + 414 buffers
     - 66,458 / 80,584 (patched RTL synthesized at 500 ps)
     - 66,237 / 91,279
     - sign-off size and placement
   * - SLVT share
     - at most 25% of cells
     - 0.97% (772 clock buffers)
     - 0.96% (772)
     - 0.96% (772)
     - 0.96% (876)
     - final layout, ``make flavors`` in run 37
   * - Routing overflow entering detailed routing
     - none
     - 0 edges short of tracks (3 over the adjusted capacity, all with free tracks)
     - --
     - --
     - 0 short (5 edges over the adjusted capacity, all with free tracks)
     - route log, runs 9 and 22
   * - Router markers, DRC, LVS
     - none
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - sign-off routing, drc, lvs
   * - B0 change share
     - at most 4% of A0's instances
     - --
     - 0.63% (414 added, 70 resized, 18 moved)
     - --
     - --
     - sign-off goals, ``changes.rpt``
   * - B1 change share
     - at most 2% of B0's placed cells
     - --
     - --
     - 0.43% (312 added, 33 removed, none resized or moved)
     - --
     - sign-off goals, ``make b1-changes``
   * - Hold buffers
     - under 8% of cell area
     - 2.52%
     - 2.52% (no B0 hold buffer)
     - 2.50% (no B1 hold buffer)
     - 3.42%
     - ``make b0-check``, ``make fast-hold-share``
   * - Equivalence with the RTL, scan enable at 0
     - proved
     - EQUIVALENT (``make equiv``, ``make equiv-final``)
     - EQUIVALENT in three links (``make b0-equiv-chain``)
     - EQUIVALENT in three links (``make b1-equiv-chain``)
     - EQUIVALENT (``make fast-equiv``, ``make fast-equiv-final``)
     - equivalence tool; sign-off equiv and rtl
   * - Power at SS in the workload
     - at most 83.4 mW (fast grade; none for A0, B0 and B1)
     - 82.1 mW
     - 82.1 mW
     - 82.1 mW
     - 67.0 mW (92.7 mW in release 1.1)
     - sign-off power and goals

4.4 Open at release
-------------------

The items below stayed open, in addition to ``clock-insertion``,
``reset-race``, the B0 stage's trial and the L2 slice's 640 reads (section
2.4) and the items of section 3.4.

- ``b1-formal-chain``. The proof of the command unit's decision from the
  descriptor's fields through its multiplier and sums (``make
  b1-formal-chain``) has not passed on z3. Its products task reached step
  14 of 42 in 3 h 36 min. The decision itself is proved from every value
  of the range ends it reads (``make b1-formal``), and the sums are the
  released logic.
- ``early/ymir_hzb_b1:exceptions:paths``. The early sign-off on B1's
  synthesized netlist, whose scan chains are stitched only after
  placement, fails the two false paths on ``scan_in*`` and ``scan_out*``
  as matching no path. The whole sign-off of B1's stitched layout judges
  them and passes (run 27, exceptions 3 of 3).
- Four mutants of B1's draw in the command unit survive, and no output
  shows them (verification, section 4).
- The endpoint search of the B1 stage finds changed registers by random
  simulation, and the netlist proofs decide.
- The early sign-off and CI run on B1's synthesized netlist, not on a
  placed one, since B1 is only ever placed by the ECO.
- The fast grade's sign-off in run 29 was stopped unfinished.

B1's worst setup path (+39.1 ps against B0's +64.4 ps) is a chain of B0's
slew buffers from the write combiner into the merger that passes beside
the copied cells. The router rerouted four of its nets, none of whose
cells changed (run record, B1 ECO runs 24 to 26).

5 Release 1.4: the D0 derivative
================================

5.1 Delivered
-------------

D0 (``ymir_hzb_d0``) is B1's design laid out anew in the shorter strip of
the next chip's narrower partition, 396.036 x 86.4 um (34,217.5 um2
against the specification's 34,360 um2), at 60.9% utilization at
placement against its own target of 60% +- 3 (D0 derivative
specification). It carries 42 clusters of 928 spare cells (1.15% of the
placed cells), so that its later fixes can be made in metal alone, and its
spare-cell map goes into the hand-off. A0's flow builds it, driven by the
level's outline, density and spare settings, and A0, B0, B1 and the fast
grade rebuild byte for byte. B1's decision is now proved from the
descriptor's fields by induction (``make b1-formal-chain2``), which closes
the pending row ``b1-formal-chain``. The README became short again, and
these notes took the history.

5.2 Sign-off runs
-----------------

D0 was signed off in run 31 (commit ``d49cca4``, ``make signoff-d0
SIGNOFF_FLAGS=--record``), after run 30 had failed on tie nets named as
their tie cells (run record, D0 runs 30 and 31). The release run 32 built
every level from a clean clone of ``27982b4`` beside the project's folder
and signed all five off with the release bars, two levels side by side at
``-j 7``. The table below lists the verdicts.

===== ============ ========= ================================================ ================ ==================
Run   Level        Commit    Command                                          Final DEF        Verdict
===== ============ ========= ================================================ ================ ==================
31    D0           d49cca4   ``make signoff-d0 SIGNOFF_FLAGS=--record``       ``2cde9110...``  SIGNOFF PASS, 29
32    B1           27982b4   ``make signoff-b1 SIGNOFF_FLAGS=--release``      ``747fd0ee...``  SIGNOFF PASS, 31
32    fast grade   27982b4   ``make signoff-fast SIGNOFF_FLAGS=--release``    ``0e0d87c1...``  SIGNOFF PASS, 30
32    A0           27982b4   ``make signoff-a0 SIGNOFF_FLAGS=--release``      ``5f5ad3c2...``  SIGNOFF PASS, 30
32    B0           27982b4   ``make signoff-b0 SIGNOFF_FLAGS=--release``      ``43e72bac...``  SIGNOFF PASS, 31
32    D0           27982b4   ``make signoff-d0 SIGNOFF_FLAGS=--release``      ``2cde9110...``  SIGNOFF PASS, 30
===== ============ ========= ================================================ ================ ==================

5.3 Figures
-----------

The table below gives D0's figures from run 31. The other levels' figures
are those of section 4.3, which run 32 found equal in its record check.

================================ ==================================================
Figure                           D0, run 31
================================ ==================================================
Setup slack, every corner        +59.7 ps at SS
Hold slack, 10 ps uncertainty    +7.1 ps at FF
Worst data-net transition        88.9 ps (limit 110 ps)
Port register skew               13.0 ps (limit 44.4 ps)
Mean core clock arrival at SS    301.2 ps routed, 293.5 ps at the tree stage (budget 303 ps)
Clock-pin slew                   37.3 ps TT, 57.9 ps SS
Static IR drop                   VDD 1.46%, VSS 1.44% (580 feed points a rail)
Power at SS in the workload      81.33 mW
Die area                         34,218 um2 (limit 34,360 um2)
Utilization                      60.9% at placement (check), 63.9% final (sign-off)
Cells, synthesis / placed        64,531 / 88,200
SLVT share, final (run 37)       0.74% (657 clock buffers)
Spare cells                      928 in 42 clusters, farthest cell 21.5 um from one
Hold buffers                     3.01% of the cell area
Overflow before detailed route   0 edges short of tracks (1 over the adjusted capacity)
Router markers, DRC, LVS         0, pass, pass
Equivalence, scan enable at 0    EQUIVALENT in two links (placed, final)
Plane / raw tiles per kcycle     993 / 250
================================ ==================================================

5.4 Open at release
-------------------

``clock-insertion``, ``reset-race`` and ``early/ymir_hzb_b1:exceptions:paths``
stay open as in release 1.3, with the items of sections 2.4, 3.4 and 4.4
other than ``b1-formal-chain`` and the fast grade's unfinished sign-off,
which run 32 closed. The metal-only stepping D1 that D0's spares serve
has not been built, so no spare cell has been used in a fix.

6 Release 1.5: the D1 stepping
==============================

6.1 Delivered
-------------

D1 (``ymir_hzb_d1``) is the first stepping of D0 with frozen base layers
(D1 stepping specification). It changes V1 to M4 on 18 of D0's spare cells
and three pins of existing cells, so that STATUS bit 4 becomes a sticky
rejection flag and ID reads 0x485A4202. D1 starts from D0's released
layout, whose digests are committed, and its change list, changed masks and
marked spare-cell map go into the hand-off. The design review's section 8
lists the faults that the reviews of the plan and of the specification
found. ``make signoff`` now signs off all six levels, and ``make handoff``
builds D1's views beside the other five.

6.2 Sign-off runs
-----------------

D1 was signed off in run 35 (commit ``d588791``), after run 33 had found a
missing read qualifier in the bit-4 term and run 34 a goal set one net
short (run record, D1 runs 33 to 35). The release run 36 built every level
from a clean clone of ``8f0ddc2`` beside the project's folder, all six
final DEFs byte for byte as before, and signed all six off with the
release bars, two levels side by side at ``-j 7``; ``make handoff`` then
ran in the same clone (run record, release 1.5). The table below lists
the whole sign-off runs.

===== ============ ========= ================================================ ================ ==================
Run   Level        Commit    Command                                          Final DEF        Verdict
===== ============ ========= ================================================ ================ ==================
34    D1           e83acfd   ``signoff run ... ymir_hzb_d1.toml --record``     ``0393ff33...``  SIGNOFF FAIL, goal
35    D1           d588791   ``signoff run ... ymir_hzb_d1.toml --record``     ``0393ff33...``  SIGNOFF PASS, 30
36    A0           8f0ddc2   ``make signoff-a0 SIGNOFF_FLAGS=--release``      ``5f5ad3c2...``  SIGNOFF PASS, 30
36    B1           8f0ddc2   ``make signoff-b1 SIGNOFF_FLAGS=--release``      ``747fd0ee...``  SIGNOFF PASS, 31
36    B0           8f0ddc2   ``make signoff-b0 SIGNOFF_FLAGS=--release``      ``43e72bac...``  SIGNOFF PASS, 31
36    D0           8f0ddc2   ``make signoff-d0 SIGNOFF_FLAGS=--release``      ``2cde9110...``  SIGNOFF PASS, 30
36    fast grade   8f0ddc2   ``make signoff-fast SIGNOFF_FLAGS=--release``    ``0e0d87c1...``  SIGNOFF PASS, 30
36    D1           8f0ddc2   ``make signoff-d1 SIGNOFF_FLAGS=--release``      ``0393ff33...``  SIGNOFF PASS, 31
===== ============ ========= ================================================ ================ ==================

6.3 Figures
-----------

The table below gives D1's figures from run 35 beside D0's from run 31.
The other levels' figures are those of sections 4.3 and 5.3, and run 36
found every level's equal in its record check.

================================ ========================== ==========================
Figure                           D0, run 31                 D1, run 35
================================ ========================== ==========================
Setup slack, every corner        +59.7 ps at SS             +59.7 ps at SS
Hold slack, 10 ps uncertainty    +7.1 ps at FF              +7.1 ps at FF
Worst data-net transition        88.9 ps (limit 110 ps)     88.9 ps (limit 110 ps)
Port register skew               13.0 ps (limit 44.4 ps)    13.0 ps (limit 44.4 ps)
Static IR drop                   VDD 1.46%, VSS 1.44%       VDD 1.46%, VSS 1.44%
Power at SS in the workload      81.33 mW                   81.33 mW
Cells, synthesis                 64,531                     64,624 (D1's patched RTL)
SLVT share, final (run 37)       0.74%                      0.74%
Spare cells taken                --                         18 (4 flops, 14 gates)
Cells added, removed, resized,   --                         0, 0, 0, 0
moved
Nets rerouted                    --                         32 (goal at most 32)
Masks changed                    --                         V1, M2, V2, M3, V3, M4
Router markers, DRC, LVS         0, pass, pass              0, pass, pass
Equivalence, scan enable at 0    two links                  three links (make d1-equiv-chain)
Plane / raw tiles per kcycle     993 / 250                  993 / 250
================================ ========================== ==========================

6.4 Open at release
-------------------

``clock-insertion``, ``reset-race`` and ``early/ymir_hzb_b1:exceptions:paths``
stay open as in release 1.4, with the items of section 5.4 other than the
unbuilt stepping, which D1 is. D1 adds three: the direct proof of D1's
final netlist against its RTL gives no answer, as D0's does, and a chain
of links stands in; the sign-off's frozen check reads a V1 via as a shape
on M1, so D1's reconnected nets are excepted by name and ``make d1-masks``
holds M1 as merged geometry; and ten mutants of D1's draw in the register
block survive, none in D1's change (run record, D1 runs 33 to 35,
section 4).
