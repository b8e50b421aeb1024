.. ----------------------------------------------------------------
.. 28_release_1_3.rst  Release 1.3: all four levels from one clone
.. ----------------------------------------------------------------

======================================================
Run 28: release 1.3 of A0, B0, B1 and the fast grade
======================================================

Run 28 is ``make signoff SIGNOFF_FLAGS=--release`` in one clean clone of
the release commit, placed beside the project's folder so that the
sign-off's lock check finds the locked copies. The make builds every level
from RTL to GDS, B0 and B1 as ECOs, runs each level's own checks and then
its whole sign-off with the release bars, one level at a time: B1, A0, B0
and the fast grade.
