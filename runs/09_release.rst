.. ----------------------------------------------------------------
.. 09_release.rst  Release 1.0: runs 9 and 10, and trial run 11
.. ----------------------------------------------------------------

=====================================================
Runs 9 and 10: release 1.0 of A0 and B0; trial run 11
=====================================================

Release 1.0 is the sign-off of both revisions with ``--release``, each
from a clean clone in the project's own folder, so that the locked files
were compared too. A release run passes only with nothing open on the
sign-off's pending list, and it compares its main figures with
``runs/signoff.csv`` (the record check) instead of writing them.

1 A0, run 9
===========

``make signoff-a0 SIGNOFF_FLAGS=--release`` from a clean clone of commit
``ded82c8`` rebuilt A0 from RTL to GDS (2.5 minutes of flow at eight
threads), ran the project's own checks and the whole sign-off at six jobs
(61 minutes). It ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ymir_hzb: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF is identical, byte for byte, to run 7's layout (SHA-256
``5f5ad3c2...``), and every figure equals run 7's: setup +64.2 ps at SS,
hold +8.7 ps at FF, worst data slew 118.4 ps, mean core clock arrival
343.2 ps at SS, IR drop 1.50% on VDD and 1.46% on VSS, 82.05 mW. The
excerpt stands in ``signoff_a0_release.txt``.

2 B0, run 10
============

``make signoff-b0 SIGNOFF_FLAGS=--release`` from a clean clone of commit
``44e2b68`` rebuilt A0, then B0 from it by the ECO stage (87 s), ran the
project's checks of B0 (hold-buffer share and frozen registers, the chain
of equivalence proofs and its planted case, scan shift, four-state, pin
orders, generated files) and the whole sign-off of the B0 configuration
at six jobs (55 minutes). It ended::

  PASS  frozen       6 of 6 items passed, 551 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ymir_hzb_b0: 31 passed; not applicable: antenna, levels, faults

A0's final DEF in that clone is again ``5f5ad3c2...``, and B0's final DEF
is identical to run 8's (``43e72bac...``), so every B0 figure equals run
8's: setup +64.4 ps at SS, hold +3.7 ps at FF with 10 ps uncertainty,
worst data slew 102.4 ps against 110 ps, 414 cells added, 70 resized and
18 moved (0.63% of A0's cells), IR drop 1.50% and 1.46%, 82.08 mW. The
excerpt stands in ``signoff_b0_release.txt``. Between commits ``ded82c8``
and ``44e2b68`` only equivalence targets, B0's checks and documents changed, not A0's
RTL, constraints or flow.

3 Equivalence of B0 with the RTL
================================

``make signoff-b0`` now proves B0's netlist against the RTL as a chain of
three proofs of the equivalence tool (``make b0-equiv-chain``), each with
the scan enable at 0: the RTL against A0's placed netlist (24 s), the
placed netlist against A0's final netlist (18 s) and A0's final netlist
against B0's (4 s). All three ended EQUIVALENT in run 10. The planted case
(``make b0-equiv-chain-bad``, one AND2 of B0 turned into an OR2) was found
different, as it must be. The single proof of B0 against the RTL stays
inconclusive, because the copied clock gates leave 8,141 registers
unpaired (run 8's record).

4 Mean clock arrival: cause and trial run 11
============================================

The mean core clock arrival stays 3.2 ps over the plan's derived budget of
340 ps (own row ``clock-insertion``). ``make clock-split`` times the
trunk's stages at SS at the tree stage's estimate and on the sign-off's
extraction of the final layout. On run 9 it shows where the routed tree
gains its delay (late arrivals, ps):

================================== ========== ========= ======
Part of the tree                   Estimate   Routed    Gain
================================== ========== ========= ======
Port to the trunk buffer's output  74.2       69.4      -4.8
Trunk wire to the middle (125 um)  11.2       24.1      +12.9
Two arms of 125 um                 13.6       20.6      +7.0
Arms of 63 um and tap wires        33.5       35.2      +1.7
Branch and tap buffers             106.2      106.4     +0.2
Taps to the registers (mean)       114.8      112.4     -2.4
Mean at the registers              353.5      368.7     +15.2
================================== ========== ========= ======

The probe reads late arrivals at SS without the sign-off's own settings,
so its means lie above the sign-off's 343.2 ps; the gains are the point.
The parts add up to within 0.6 ps, since means over taps and arms are
taken one part at a time.

The router's log says why: the trunk's rule asks twice the width, 0.064 um
on M6 and M7, which is not in those layers' table of widths (0.032, 0.16,
0.288 and more), so the router draws the rule's 1,000 um of wire at the
least width and writes every segment as TAPER. The first trunk wire
extracts at 1,657 ohm, twice what the tree stage priced.

Trial run 11 changed one line of ``flow/cts.tcl`` on commit ``8836437``
(not committed)::

  create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.064}

The router then kept the rule (1 um of taper, no violation), and the
sign-off's clocks check (``--only clocks,slack,electrical``) read a mean
of 336.4 ps at SS, under the budget, with every check of those three
passing. But setup slack at SS fell from +64.2 to +39.7 ps, the wider
wire's capacitance made the tree stage's estimate 359.9 ps (so the
project's tree-stage budget in ``make port-skew`` would fail), and the
change moves A0's recorded figures by more than the record check allows,
which would need recorded and release runs of both revisions again.
Release 1.0 therefore keeps run 9's tree, and the row stays open with this
trial as its second attempt.
