.. ----------------------------------------------------------------
.. 16_release_1_1.rst  Fast grade record and release 1.1
.. ----------------------------------------------------------------

======================================================
Runs 16 to 19: the fast grade's record and release 1.1
======================================================

Release 1.1 adds the fast grade ``ymir_hzb_fast`` to A0 and B0. Each
release run rebuilt its level from a clean clone in the project's own
folder, so that the locked files were compared too, ran the level's own
checks and the whole sign-off with ``--release`` at six jobs, and compared
its main figures with ``runs/signoff.csv``.

1 Fast grade, run 16
====================

``make signoff-fast SIGNOFF_FLAGS=--record`` on commit ``691c5a3``, with
run 14's layout (the flow's inputs had not changed since ``d5922aa``), ran
the grade's own checks and the whole sign-off (55 minutes). It ended::

  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ymir_hzb_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

The table below gives its main figures beside A0's release figures.

================================= ============== ==============
Figure (sign-off)                 A0, run 17     Fast grade
================================= ============== ==============
Period                            888.8 ps       800.0 ps
Setup at SS                       +64.2 ps       +14.4 ps
Hold at FF                        +8.7 ps (5)    +5.9 ps (10)
Worst data slew                   118.4 ps       94.2 ps
Mean core clock arrival at SS     343.2 ps       337.0 ps
IR drop, VDD and VSS              1.50%, 1.46%   1.66%, 1.62%
Power at SS, workload             82.1 mW        92.7 mW
Cells, synthesis and placed       63,655, 79,891 66,396, 90,221
Cell area                         13,217 um2     14,123 um2
Plane and raw tiles per kcycle    993, 250       993, 250
================================= ============== ==============

The grade's worst setup path runs from ``rop_done_ready`` into the command
unit through five hold buffers, which the input's minimum delay of 0 ps
asks for at FF. Its own checks passed: floorplan and scan targets
(utilization 48.1% at placement), port skew and clock-pin slew, scan shift
through all eight chains, four-state, hold buffers 2.98% of cell area, the
two equivalence proofs, the pin orders and the generated constraints. The
excerpt stands in ``signoff_fast_run16.txt``.

2 Release runs 17 to 19
=======================

The three release runs followed one another, each alone among whole
sign-off runs. The table below lists them.

===== ============ ========= ================================= =========== ==========
Run   Level        Commit    Command                           Minutes     Verdict
===== ============ ========= ================================= =========== ==========
17    A0           7b50940   ``make signoff-a0``               49          PASS, 30
18    B0           0e1be4f   ``make signoff-b0``               58          PASS, 31
19    fast grade   2c47f82   ``make signoff-fast``             62          PASS, 30
===== ============ ========= ================================= =========== ==========

A0's final DEF in run 17 is ``5f5ad3c2...``, the layout of runs 7 and 9,
and B0's in run 18 is ``43e72bac...``, the layout of runs 8 and 10, so every
figure of both revisions equals release 1.0's. Since release 1.0 the
flow's scripts changed only in how they count the transition margin (from
the SDC's own limit, the same 150 ps for A0) and in an optional trunk rule
that A0 does not set, and A0 rebuilt with the same databases after both.
After commits ``7b50940`` and ``0e1be4f``, A0 and B0 saw only the
Makefile's include of the grade and its CI folder, a file writer shared by
B0's constraint generator and the grade's, a mode of B0's check for one
layout, and the grade's row in ``signoff/pending``; B0's generated files
and check report are unchanged. The fast grade's final DEF in run 19 is
``6c3ca612...``, the layout of runs 14 and 16. The excerpts stand in
``signoff_a0_release11.txt``,
``signoff_b0_release11.txt`` and ``signoff_fast_release11.txt``.

3 What was not run
==================

A whole ``make signoff`` of all three levels in one clone was not run, for
its three hours; the three release runs above cover the same targets from
three clones. The bench cannot cap the L2 model's outstanding reads, so
the 640 reads that the fast grade needs of the L2 slice are a written
requirement only.
