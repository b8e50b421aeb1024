.. ----------------------------------------------------------------
.. 28_release_1_3.rst  Release 1.3: all four levels from one clone
.. ----------------------------------------------------------------

============================================================
Runs 28 and 29: release 1.3 of A0, B0, B1 and the fast grade
============================================================

A release run is ``make signoff SIGNOFF_FLAGS=--release`` in one clean
clone of the release commit, placed beside the project's folder so that
the sign-off's lock check finds the locked copies. The make builds every
level from RTL to GDS, B0 and B1 as ECOs, runs each level's own checks and
then its whole sign-off with the release bars, one level at a time: B1,
A0, B0 and the fast grade.

1 Run 28: B1 without its bench copy
===================================

Run 28 started from a clean clone of commit ``5c173d2``. It rebuilt A0,
B0 and B1 and passed B1's own checks, and B1's sign-off then failed every
check that runs the bench::

  ERROR bench        0 of 1 items passed, 0 s
        error run: the design's bench: there is no file build/ymir_hzb_b1/tb/hzb_tb_pkg.sv
  PASS  frozen       7 of 7 items passed, 484 s
  PASS  slack        42 of 42 items passed, 621 s
  SIGNOFF FAIL ymir_hzb_b1 (not signed off): 22 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record

Only CI's bench target built B1's patched bench copy, and B1's own checks
did not. They now do (commit ``a108ce4``). Every check that did not need
the bench passed, with run 27's figures. The make stopped there, so A0, B0
and the fast grade were not signed off in run 28.

2 Run 29: the release
=====================

Run 29 started from a clean clone of commit ``a108ce4`` at
``/work/rel13``, beside the project's folder, so that the lock check of
every level compared the project's files with the locked copies. It
rebuilt A0's, B0's and B1's final DEFs byte for byte (``5f5ad3c2...``,
``43e72bac...``, ``747fd0ee...``). B1's release sign-off
(``runs/signoff_b1_release13.txt``) gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 446 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ymir_hzb_b1: 31 passed; not applicable: antenna, levels, faults

A0's and B0's release sign-offs followed (``runs/signoff_a0_release13.txt``,
``runs/signoff_b0_release13.txt``), each with its lock check applied and its
record check holding every figure to ``runs/signoff.csv``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ymir_hzb: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ymir_hzb_b0: 31 passed; not applicable: antenna, levels, faults

The three sign-offs took 33, 37 and 32 minutes at ``-j 12``. To fit the
four into the time at hand, the fast grade's flow and own checks were
built ahead in the same clone by ``make fast-own-checks`` while A0 signed
off; they rebuilt its final DEF (``0e0d87c1...``) and passed, and the make
of run 29 found them up to date and ran them again before the grade's
sign-off. The fast grade's release sign-off was still running when the run had to end and was stopped, so run 29 signed off B1, A0 and B0; the fast grade stands on its release run 23 (commit ``e91c890``), whose final DEF run 29 rebuilt byte for byte and whose own checks passed in run 29's clone.

The table below gives each level's release figures.

================================= ============ ============ ============ ============
Figure (sign-off, SS)             A0           B0           B1           Fast grade
================================= ============ ============ ============ ============
Setup slack                       +64.2 ps     +64.4 ps     +39.1 ps     not run
Hold slack at FF                  +8.7 ps      +3.7 ps      +3.7 ps      not run
Lock check                        pass         pass         pass         not run
Record check                      18 of 18     19 of 19     19 of 19     not run
Verdict                           PASS         PASS         PASS         stopped
================================= ============ ============ ============ ============
