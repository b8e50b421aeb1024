.. ----------------------------------------------------------------
.. 12_b0_stress.rst  Trial of the B0 stage's hold and setup repair
.. ----------------------------------------------------------------

=====================================================
Run 12: trial of the B0 stage's hold and setup repair
=====================================================

A0's layout leaves no hold miss at B0's 10 ps and no setup miss, so runs
8 and 10 never called the B0 stage's hold repair or setup repair. Trial
run 12 calls both: ``make b0-stress`` copies B0's constraints with 20 ps
of hold and 82 ps of setup uncertainty (``tests/cases/stress_b0_sdc.py``)
and runs the stage on run 9's layout in a folder of its own. These
uncertainties are no limit of the design; the trial is not signed off.

1 What the first trials found
=============================

The first trial, on commit ``b02c0d0``, stopped on a setup miss of -6.6 ps
that sizing alone did not repair, and it showed four faults of the stage:

1. The census and the loop read no hold miss at all: the timer's report
   puts the endpoint's cell in brackets between the pin and the figures,
   and the stage's parser skipped every such row. The census of that
   trial gave 0 hold endpoints at FF with a worst hold slack of -5.16 ps.
   The parser now reads those rows, and a row that names a slack verdict
   but does not parse stops the stage (the slew parser too).
2. The hold repair left its 397 buffers on top of the fill, and clusters
   of them were legalized up to 171 um away, past the 10 um bound. Each
   cell that a repair adds now first takes the nearest stretch of fill
   wide enough.
3. A cell that the repair had moved stayed locked during legalization and
   overlapped its neighbour. Cells moved by a repair are now placed with
   the new and resized ones.
4. The stage's 4% gate counted every refilled fill cell, which the
   sign-off's change count leaves out (run 8: the stage read 2.08%, the
   sign-off 0.63%). The gate now counts as the sign-off did, and the
   report gives the share with fill counted beside it.

The setup repair now sizes, swaps threshold voltage (SLVT stays barred)
and then buffers, where it sized alone.

2 Result
========

With these changes (the commit of this record), ``make b0-stress``
found 173 hold endpoints at FF (worst -5.16 ps) and a setup miss
of -6.91 ps at SS in its census, and closed both in one round:

================================ ==========================
Figure (the stage's own timer)   Trial run 12
================================ ==========================
Hold buffers added               397 (396, then 1)
Setup repair                     15 buffers, 2 cells resized
Slew buffers                     412
Setup at SS after routing        +7.66 ps
Hold at FF after routing         +2.06 ps (20 ps uncertainty)
Slow pins over 110 ps            0
Share changed (fill counted)     1.347% (4.004%)
Hold-buffer area                 2.735% of cell area
Router check                     clean
================================ ==========================

The trial still fails: after the hold repair, the timer warns that two
nets have no parasitics, and the stage's log check refuses any
timer warning. In every round the timer lists 38 drivers without
parasitics: 36 ports and tie cells, and the outputs of two slew buffers
(``eco_slew20274`` and A0's ``load_slew18895``), whose nets are likely the
two. Timing every net on a cell that A0 lacks from placement changed
nothing, and was not kept. The cause stays open, and ``make b0-stress``
fails until it is mended. The same two nets may be timed without
parasitics inside the stage on B0 too, where the warning does not appear;
the sign-off extracts and times B0 on its own.

3 B0 unchanged
==============

None of these paths runs on B0 at its own limits. ``make b0`` with the
changed stage rebuilt B0's final DEF byte for byte (SHA-256
``43e72bac...``, as in runs 8 and 10), and its report now gives a share of
0.628%, the sign-off's figure, where it gave 2.078%.
