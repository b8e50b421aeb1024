.. ----------------------------------------------------------------
.. 33_d1.rst  D1 stepping: metal-only ECO runs and sign-off
.. ----------------------------------------------------------------

==================================================
Runs 33 to 35: D1, a metal-only fix on D0's spares
==================================================

.. image:: ymir_hzb_d1_run35_eco.png
   :width: 600

The picture shows the region of the change, 149.7 x 42.2 um from (243.9,
49.5) um, in D0 above and in D1 below (``make d1-picture``): cells grey,
macros blue, spare cells light orange, the spares that D1 takes red, and
the wires of the rerouted nets by layer (M2 green, M3 violet, M4 brown).
In D0 those nets are the spare clusters' tie nets and the short nets of the
register block. In D1 the long wire from cluster 34 climbs to the die's
north edge on M4 and comes down at each relay buffer. D0's whole layout is
``ymir_hzb_d0_run31.png``, and D1's differs from it only in these wires.

D1 is D0's final layout with V1 to M4 changed (D1 stepping
specification). ``make d1`` checks the rebuilt D0 against the released
digests, takes the spares, routes the changed nets among held wires and
splices them into D0's DEF, in about four minutes at eight threads. Every
figure is at SS with 5% OCV unless marked.

1 Run 33: first layout
======================

Commit ``d58ffd4``. The first try drove the 125 um wire from cluster 34 to
cluster 38 with one INVx2, and the router's extraction read 178 ps of
transition at its end; the QN of the ERRORS increment flop, loaded with a
25 um wire to cluster 38, read 126 ps. One relay buffer half way still read
115 ps, so the script now takes a buffer in each cluster on the way
(clusters 35, 36 and 37, no stretch over 40 um) and a copy of the
increment's QN in cluster 37. With that, no pin was over 110 ps, the router
check found no marker, and setup (+48.4 ps) and hold (+7.1 ps) in the
router's timing were D0's.

The sign-off's equivalence and frozen checks on that layout
(``--only frozen,slack,electrical,equiv``) failed::

  FAIL  equiv   fail registers: 1 of 19602 registers' next states differ from the synthesised netlist: u_csr.xrdata[4]
  FAIL  frozen  fail layer/M1: 28 changes: _000009_ (VIA12 new at 255.069 73.125), _040567_ (VIA12 new at ...

The bit-4 term had been built as ``old | (address 1 & flag)``, but the
read values of this mux are qualified by the read access in front of the
AO32 gate, so a write to STATUS or an access in core reset would have
loaded the flag into read data. The bench had not yet reached that case.
The term now takes the mux's read qualifier and the inverted address-1
decode, both existing nets, through a NAND2 and an OAI21 (commit
``9a93452``). The frozen check reads a V1 via as a shape on M1 as well,
so every via that D1 adds to or takes off a cell pin counted against M1.
``make d1-masks`` showed M1 unchanged as merged geometry, and the nets that
D1 connects anew are excepted by name in ``signoff/ymir_hzb_d1.toml``.

2 Run 34: first whole sign-off
==============================

Commit ``e83acfd``, layout with the bit-4 fix (final DEF ``0393ff33...``).
The whole sign-off (-j 8, 40 min) passed 29 checks and failed the goal
on rerouted nets::

  FAIL  goals   fail nets_rerouted: 32 (at most 31)

The bar had been set before the fix added a net to the change list. The
figure counts the 31 routed nets and the net that D1 takes off, which is
the change list exactly, so the bar is now 32.

3 Run 35: sign-off
==================

Commit ``d588791``, the same layout. The whole sign-off (``signoff run
signoff/ymir_hzb_d1.toml --record``, -j 8, 52 min beside a CI run) gave
SIGNOFF PASS with 30 checks, and its figures are in ``runs/signoff.csv``.
Its excerpt is ``runs/signoff_d1_run35.txt``::

  slack   setup/func/SS  pass  0.059704 ns, u_merge.leaf_hold[3]$_DFFE_PP_/QN to u_merge.sum1[16]$_DFFE_PP_/D
  slack   hold/func/FF   pass  0.007139 ns, u_eval0.s1_gy[23]$_DFFE_PP_/QN to u_eval0.s1_gy[25]$_DFFE_PP_/SI
  frozen  layer/M1       pass  0 changes
  frozen  cells_added, cells_removed, cells_resized, cells_moved: 0, nets_rerouted: 32
  goals   nets_rerouted  pass  32 (at most 32)

The worst setup and hold paths are D0's, far from the change, which adds
only paths with more slack (D1 stepping specification, section 6).

The table below compares D1 with D0's sign-off of run 31.

=================================== =================== ===================
Figure                              D0, run 31          D1, run 35
=================================== =================== ===================
Setup slack, SS                     +59.7 ps            +59.7 ps
Hold slack, FF (10 ps)              +7.1 ps             +7.1 ps
Worst data transition               88.9 ps             88.9 ps
IR drop, VDD / VSS                  1.46 / 1.44%        1.46 / 1.44%
Power at SS, workload               81.33 mW            81.33 mW
Cells added, removed, resized,      --                  0, 0, 0, 0
moved
Spares taken                        0 of 928            18 (4 flops, 14
                                                        gates) in clusters
                                                        34 to 38
Nets rerouted                       --                  32 (31 routed,
                                                        1 taken off)
Masks changed (``make d1-masks``)   --                  V1, M2, V2, M3, V3,
                                                        M4
Wire added, M2 / M3 / M4            --                  20 / 270 / 230 um
Router markers, DRC, LVS            0, pass, pass       0, pass, pass
=================================== =================== ===================

The spliced DEF keeps every one of D0's 89,278 other nets text for text,
so no net outside the change list was moved. The masks compare read XOR
areas of 0.039 um2 on V1, 0.75 on M2, 0.079 on V2, 5.0 on M3, 0.082 on V3
and 5.7 on M4, and none on M1 or any layer below it.

4 Own checks
============

On the layout of runs 34 and 35: ``make d1-base`` (DEF and 20 base layers
equal to ``eco/d0_released.toml``) and ``d1-base-bad``, ``d1-eco-bad``
(six planted faults refused), ``d1-masks`` and ``d1-masks-bad``,
``d1-spare-map`` (928 spares, 18 taken), ``d1-scan-shift`` and
``d1-four-state`` (PASS), ``d1-port-skew`` on the extracted layout (mean
295.8 ps against 303, every port register within 13.1 ps of it, clock pins
within 57.8 ps), ``d1-hold-share`` (3.01%), the pin orders (equal to
``doc/pins/d0``), ``d1-bench`` (12 runs, coverage and the sign-off's
mutants), ``d1-mutants`` (14 of 14 caught) and ``d1-equiv-chain`` with
``d1-equiv-chain-bad``. The direct proof of the final netlist
(``d1-equiv-final``) ends with no answer after 950 s, as D0's does, and is
not among the checks.

A whole ``make d1-own-checks`` after run 35 (2,062 s) passed every target
up to ``d1-equiv-d0-bad``, where the planted fault of D0's final link,
found once before, ended with no answer (exit 2). That link's bad case now
plants a fault at the port ``rop_done_status[6]`` and asks that the link
not pass it and that the same link with both resets named find it: exit 2
and exit 1 (13 s). The layout and its sign-off are not affected. The
whole ``make d1-own-checks`` then passed at ``86b2a2f`` in 2,311 s.

The sign-off's mutants passed at the bars (26 of 30, 14 of 20 in control),
with ten survivors in the register block, none in D1's change. Six lie in
the crossing's settle logic after a core reset, which no stimulus reaches
while the reset lasts at least 16 ns, and four show only once a counter
passes 2^16 or 2^24. A run that takes CLEAR_TILES past 2^16 would catch
one of those; it was not added, because gate simulation repeats every run
several times.

5 CI
====

``HOME= sh .ci/run`` on a clean clone of ``dd6c086`` (the tree of
``d588791``, whose message alone differs) passed in 1,434 s beside the
sign-off of run 35, and on a clean clone of ``86b2a2f`` alone in 1,046 s.
D1 adds its model test, ``d1-bench`` (twelve runs,
coverage and the sign-off's mutants, about five minutes at ``-j 4``), the
masked RTL proof and one of its planted changes. The planted mutants of the
change (``make d1-mutants``, about ten minutes) and the other two planted
changes of the proof run with D1's own checks instead, to keep CI near
20 minutes.
