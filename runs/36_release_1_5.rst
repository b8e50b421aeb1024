.. ----------------------------------------------------------------
.. 36_release_1_5.rst  Release 1.5: all six levels from one clone
.. ----------------------------------------------------------------

==========================================================================
Run 36: release 1.5 of A0, B0, B1, the fast grade, D0 and D1, one clone
==========================================================================

Run 36 started from a clean clone of commit ``8f0ddc2`` at
``/work/rel15``, beside the project's folder, with the locked files
copied in over it (they were equal, and ``signoff lock`` gave LOCK
PASS). No other work ran on the machine until the release and its
hand-off had ended. The clone first built every level from RTL to GDS (``make
final b0 b1 fast d0 d1``, 22 min at eight threads), and all six final
DEFs came out byte for byte as before.

=========== ================= =================================
Level       Final DEF         Earlier run with the same DEF
=========== ================= =================================
A0          ``5f5ad3c2...``   run 7, release runs 9, 17, 29 and 32
B0          ``43e72bac...``   run 8, release runs 10, 18, 29 and 32
B1          ``747fd0ee...``   run 26, release runs 29 and 32
Fast grade  ``0e0d87c1...``   run 22, release runs 23 and 32
D0          ``2cde9110...``   run 31, release run 32
D1          ``0393ff33...``   runs 34 and 35
=========== ================= =================================

Six whole sign-offs one at a time take about five hours, so two makes
ran side by side in the clone, each sign-off pinned at ``-j 7``: ``make
signoff-b1 signoff-d0 signoff-d1`` and ``make signoff-a0 signoff-b0
signoff-fast``, both with ``SIGNOFF_FLAGS=--release``. D1 follows D0 in
its lane, since it starts from D0's final layout, and A0 precedes B0 for
the same reason. Each level's target runs its own checks and then its
whole sign-off, exactly as ``make signoff`` does; D1's own checks are the
whole of ``make d1-own-checks`` (released base and its bad input, the
ECO's bad inputs, masks and their bad input, spare map, scan shift,
four-state, port skew, hold share, pin orders, bench copy, mutants of the
change and the proof chain with its planted wrong connections).

Every level gave SIGNOFF PASS with its lock and record checks passing,
and every project check of each level passed ahead of its sign-off. The
table below gives the verdicts, and each level's excerpt is in
``runs/signoff_LEVEL_release15.txt``.

=========== ============================ ============ =========== ==========
Level       Verdict                      Setup (SS)   Hold (FF)   Power (SS)
=========== ============================ ============ =========== ==========
A0          SIGNOFF PASS, 30 checks      +64.2 ps     +8.7 ps     82.05 mW
B1          SIGNOFF PASS, 31 checks      +39.1 ps     +3.7 ps     82.08 mW
B0          SIGNOFF PASS, 31 checks      +64.4 ps     +3.7 ps     82.08 mW
D0          SIGNOFF PASS, 30 checks      +59.7 ps     +7.1 ps     81.33 mW
Fast grade  SIGNOFF PASS, 30 checks      +40.3 ps     +6.5 ps     66.99 mW
D1          SIGNOFF PASS, 31 checks      +59.7 ps     +7.1 ps     81.33 mW
=========== ============================ ============ =========== ==========

The record check compared each level's main figures with
``runs/signoff.csv`` and found them equal, D1's with those that its run 35
recorded. D1's frozen check found 0 cells added, removed, resized or
moved and 32 nets rerouted, against the goal of 32.

The whole run took 4 h 8 min (20:31 to 00:40 the next day): 22 min of
builds, then 3 h 32 min for the B1, D0 and D1 lane (B1 to 22:08, D0 to
22:56, D1's own checks to 23:44 and its sign-off to 00:26) and 2 h 37 min
for the A0, B0 and fast-grade lane (A0 to 21:53, B0 to 22:45, the fast
grade to 23:31). D1's sign-off counts 31 checks against run 35's 30,
because its record check, which run 35 wrote with ``--record``, now
compares. ``make handoff`` then built every level's hand-off views in the
same clone from these sign-off folders (14 min, 00:26 to 00:40): database,
GDS, LEF, netlists, Liberty and SPEF at SS, TT and FF, one SDC a mode, pin
orders and the timing, IR-drop and power reports, and for D1 its change
list, changed masks and the spare-cell map with the taken spares marked.
The clone's working tree was unchanged after the run.

CI (``sh .ci/run`` with an empty home folder) then ran alone on a clean
clone of ``996456d``, the commit that records this run, and passed in
1,516 s, against 1,046 s at ``86b2a2f``; the four early sign-offs took
137 to 351 s each of it. In that CI the early sign-off on B1's
synthesized netlist, run again with sign-off 1.6d, still finds no path
for the two scan false paths, so the pending row
``early/ymir_hzb_b1:exceptions:paths`` stays open with its ``tool:``
reason; its other checks pass.
