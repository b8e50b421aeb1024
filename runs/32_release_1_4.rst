.. ----------------------------------------------------------------
.. 32_release_1_4.rst  Release 1.4: all five levels from one clone
.. ----------------------------------------------------------------

=====================================================================
Run 32: release 1.4 of A0, B0, B1, the fast grade and D0, one clone
=====================================================================

Run 32 started from a clean clone of commit ``27982b4`` at
``/work/rel14``, beside the project's folder, so that the lock check of
every level compared the project's files with the locked copies. No
other work ran on the machine until the first lane ended, and CI then ran
beside the D0 sign-off. The clone first built
every level from RTL to GDS (``make final b0 b1 fast d0``, 22 min at
eight threads), and all five final DEFs came out byte for byte as before.

=========== ================= =================================
Level       Final DEF         Earlier run with the same DEF
=========== ================= =================================
A0          ``5f5ad3c2...``   run 7, release runs 9, 17 and 29
B0          ``43e72bac...``   run 8, release runs 10, 18 and 29
B1          ``747fd0ee...``   run 26, release run 29
Fast grade  ``0e0d87c1...``   run 22, release run 23
D0          ``2cde9110...``   run 31
=========== ================= =================================

Five whole sign-offs one at a time take about three and a half hours,
so two makes ran side by side in the clone, each
sign-off pinned at ``-j 7``: ``make signoff-b1 signoff-fast`` and ``make
signoff-a0 signoff-b0 signoff-d0``, both with ``SIGNOFF_FLAGS=--release``.
Each level's target runs its own checks and then its whole sign-off,
exactly as ``make signoff`` does. The two makes share only the patched
RTL and bench copies, which are left in place when unchanged.

Every level gave SIGNOFF PASS with its lock and record checks passing,
and every project check of each level passed ahead of its sign-off. The
table below gives the verdicts, and each level's excerpt is in
``runs/signoff_LEVEL_release14.txt``.

=========== ============================ ============ =========== ==========
Level       Verdict                      Setup (SS)   Hold (FF)   Power (SS)
=========== ============================ ============ =========== ==========
B1          SIGNOFF PASS, 31 checks      +39.1 ps     +3.7 ps     82.08 mW
Fast grade  SIGNOFF PASS, 30 checks      +40.3 ps     +6.5 ps     66.99 mW
A0          SIGNOFF PASS, 30 checks      +64.2 ps     +8.7 ps     82.05 mW
B0          SIGNOFF PASS, 31 checks      +64.4 ps     +3.7 ps     82.08 mW
D0          SIGNOFF PASS, 30 checks      +59.7 ps     +7.1 ps     81.33 mW
=========== ============================ ============ =========== ==========

The record check compared each level's main figures with
``runs/signoff.csv`` and found them equal, D0's with those that its run 31
recorded. The whole run took 2 h 49 min (11:21 to 14:10): 22 min of
builds, then 2 h 1 min for the B1 and fast-grade lane and 2 h 27 min for
the A0, B0 and D0 lane. Not run in the release: the
hand-off views (``make handoff``), which are built from these sign-off
folders on request, and CI, which ran on a clean clone of the same commit
beside the release and passed (1,178 s).
