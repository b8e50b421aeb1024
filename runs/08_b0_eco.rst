.. ----------------------------------------------------------------
.. 08_b0_eco.rst  B0 ECO on the run-7 A0 layout
.. ----------------------------------------------------------------

=================================
Run 8: B0 ECO on A0's run 7
=================================

1 Misses at the B0 limits
=========================

The B0 stage (``eco/b0.tcl``, ``make b0``) times A0's routed and filled
layout of run 7 at 10 ps of hold uncertainty and a maximum transition of
110 ps, with parasitics extracted from the layout, in both modes at SS, TT
and FF. Its census found no hold endpoint under zero, seventeen slow pins
at SS on four nets, and no clock pin over 110 ps. A0's flow repairs
transition to 105 ps and keeps 5 ps of extra hold margin at FF, so little
was left.

========== ========== ========= ============= ===========
Scene      Setup (ps) Hold (ps) Hold misses   Slow pins
========== ========== ========= ============= ===========
func SS    48.1       20.6      0             17
func TT    198.9      12.5      0             0
func FF    261.8      4.8       0             0
shift SS   5200.8     20.6      0             17
shift TT   5448.5     12.5      0             0
shift FF   5585.5     4.8       0             0
========== ========== ========= ============= ===========

The four nets over 110 ps, by their driver and cause:

=================== ========== ===================================
Net                 Slew (SS)  Driver and cause
=================== ========== ===================================
``_007576_``        119.6 ps   register, weak driver
``_009891_``        118.0 ps   register, weak driver
``net9605``         113.7 ps   repair buffer, weak driver
``_054789_``        110.0 ps   gate, weak driver
=================== ========== ===================================

The gate estimated 4 changes against 3,195 (4% of A0's 79,891 cells) and a
hold-buffer area of 2.52% against 8%, so the stage went on. The census
counts pins over 110 ps, while the fixes aim lower (section 2).

2 Fixes
=======

The first stage aimed at 100 ps. It buffered 24 nets and resized five
cells (0.138% of A0's cells), and its own timing of the routed result met
110 ps everywhere. The whole sign-off of that layout then failed its
electrical check on one pin, ``load_slew18896/A`` at 117 ps at SS, a net
that the stage had timed under 100 ps. The stage's timer reads slews about
10% lower than the sign-off's on the same layout (``_069354_/A`` 107.8 ps
against 118.4 ps on A0), so the fixes now aim at 90 ps. An aim of 85 ps
took 1,163 nets and did not converge in three rounds.

At 90 ps the first round took 482 nets. Buffers at the loads' centre left
weak drivers a long wire into the new buffer (135 ps at one buffer's
input), so a weak driver now gets its buffer beside it and a long wire is
split halfway to its loads. The nets driven by a register got a BUFx4
beside the register that takes every load, put in with odb calls (358 of
them), because the repair commands refuse a net with a dont-touch register
on either side. Other nets got a BUFx4 (56) or a larger driver where fill
gave it room (70). No hold or setup repair was needed. 2,265 fill and decap
cells came out around the changed cells and the gaps were filled again,
986 nets were routed again, and the router's check and the antenna report
were empty. The stage takes 88 s at eight threads.

The changes against A0 are listed below, from the stage's report.

================================= =======
Change (``changes.rpt``)          Count
================================= =======
Cells added (slew buffers)        414
Cells resized                     389
Cells moved                       18
Share of A0's cells changed       2.08%
Hold-buffer share of cell area    2.52%
================================= =======

319 of the 389 resized cells are refill cells that took the name of an A0
filler of another size, and the moved cells are fill too.

3 Result
========

After the reroute the layout was extracted again and timed at the B0
limits: no pin is over 110 ps at any corner (six lie between 90 and
110 ps at SS), setup slack at SS went from +48.1 to +48.3 ps and hold at
FF is unchanged at +4.8 ps. ``make b0-check`` compares every flip-flop,
latch and macro with A0 and finds none moved or resized, and it fails as
planned on a damaged copy (``make b0-check-bad``). The scan shift through
every chain and the four-state reset simulation pass on the B0 netlist,
and the B0 feed points and pin orders equal A0's committed ones.

Equivalence was shown in two steps. ``make b0-equiv-a0`` proves the B0
netlist equal to A0's final netlist with the scan enable at 0 (EQUIVALENT,
exit 0, in under a minute). ``make b0-equiv``, the B0 netlist against the
RTL directly, ended INCONCLUSIVE (exit 2) on run 5's B0 netlist, after
1,800 s and again after 1,453 s with both resets named: 8,141 registers found no partner once the clock tree had
copied the clock gates down to the leaves. That step is open. A0's placed
netlist is proved equal to the RTL in CI, and the sign-off's own equiv and
rtl checks compare the final netlists with the synthesized netlist and the
RTL.

The stage was first tried on run 4's layout (three buffers, one resized
inverter, 0.014%) and on run 5's (25 buffers, one resized buffer, 0.122%).
None of these runs needed the hold repair or the setup sizing, so those
parts of the stage have not been exercised on a real miss.

4 Whole sign-off
================

``make signoff-b0 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``31ed27d`` rebuilt B0 from A0's run-7 layout, ran the project's checks of
B0 (hold-buffer share and frozen registers, scan shift, four-state, pin
orders, generated files) and the whole sign-off of the B0 configuration
(47 minutes at ten cores). It ended::

  PASS  frozen       6 of 6 items passed, 732 s
  PASS  electrical   13 of 13 items passed, 685 s
  SIGNOFF PASS ymir_hzb_b0: 30 passed; not applicable: antenna, levels, faults, record

and wrote B0's rows of ``runs/signoff.csv``. The sign-off counts 414 cells
added, 70 resized and 18 moved, a change share of 0.63% of A0's cells (it
does not count the renamed refill). A longer excerpt stands in
``signoff_b0_run8.txt``.

=================================== ============= =============
Figure (sign-off)                   A0 (run 7)    B0 (run 8)
=================================== ============= =============
Setup slack, func, SS               +64.2 ps      +64.4 ps
Hold slack, FF                      +8.7 ps (5)   +3.7 ps (10)
Worst data slew, SS                 118.4 ps      102.4 ps
Transition limit                    150 ps        110 ps
IR drop, VDD / VSS                  1.50 / 1.46%  1.50 / 1.46%
Power, workload at SS               82.1 mW       82.1 mW
Frozen logic, tree, pins, outline   --            0 changes
=================================== ============= =============

.. image:: ymir_hzb_b0_run8.png
   :width: 600
