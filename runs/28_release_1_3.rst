.. ----------------------------------------------------------------
.. 28_release_1_3.rst  Release 1.3: all four levels from one clone
.. ----------------------------------------------------------------

==========================================================
Runs 28 and 29: release 1.3 of A0, B0, B1 and the fast grade
==========================================================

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
