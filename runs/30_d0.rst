.. ----------------------------------------------------------------
.. 30_d0.rst  D0 derivative: first layouts and sign-off
.. ----------------------------------------------------------------

===================================================
Runs 30 and 31: D0 in the shorter strip with spares
===================================================

.. image:: ymir_hzb_d0_run31.png
   :width: 600

The picture is D0's final layout of run 31, 396.0 x 86.4 um: the line
bank pairs at the ends, the tags and the row store in the middle, the
AXI4 pins along the south edge between the pairs.

D0 is B1's patched RTL laid out anew by A0's flow with the outline
``d0``, B0's constraints, a placer density of 0.65 and spare-cell clusters
(D0 derivative specification). Each run builds the whole flow in
``build/ymir_hzb_d0`` with ``make d0`` at eight threads, in about two
minutes from synthesis to GDS. Every figure is at SS with 5% OCV unless
marked, and every figure that involves a macro is an estimate.

1 Run 30: first layout
======================

Commit ``70737f4``. The layout routed clean on the first try: global
routing left no edge short of tracks and two edges over the adjusted
capacity with free tracks, and the detailed router ended with no
violation. The tightest area lies under the east end of the tag cluster,
where the bus entry turns north::

  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (210.9, 13.7) (213.2, 16.0) um: 96% of what detailed routing can fill

The spare step placed 43 clusters of 950 cells (1.18% of 80,500 placed
cells), and the floorplan check read 60.9%. The placed netlist proved
EQUIVALENT to the patched RTL and the early sign-off passed.

The whole sign-off (``make signoff-d0``) failed, and on one cause. Each
spare cluster's tie net bore the name of its tie cell (``spare_0_tie``).
The extraction wrote both into SPEF's name map, so the timer read every
coupling node of the net as a pin of the cell, and the netlist reader of
the equivalence, gate-simulation, power and IR checks refused the second
object of that name::

  FAIL  parasitics   fail SS: 43 of 88447 loaded nets have no or partial parasitics (unrouted or open?): spare_0_tie, ...
  [WARNING STA-1652] .../SS.spef line 1014304, pin spare_0_tie:305 not found.
  ERROR: Cannot add cell `\spare_0_tie' because a signal with the same name was already created

Setup (+46.4 ps), hold (+6.1 ps at FF), DRC, LVS, routing, the bench and
the mutants passed on that run.

2 Run 31: tie nets renamed, spare rows raised
=============================================

Commit ``d49cca4``. The tie net of cluster k is now ``spare_k_tie_net``.
The review of the D0 specification (design review, E20) showed that the
lowest spare row, at 12 um above the core's edge, lay inside the south
band's fan-out, so the rows moved to 16, 44 and 72 um. The spare-cell map
gained each spare flop's clock, chain and place, and refuses a signal wire
on M1 (E21, E22).

The global route's tightest area eased and one edge over the adjusted
capacity remained, again with tracks free. The whole sign-off at
``d49cca4`` (``make signoff-d0 SIGNOFF_FLAGS=--record``, -j 8, 42 min)
gave SIGNOFF PASS with 29 checks, and its figures are in
``runs/signoff.csv``. Its excerpt is ``runs/signoff_d0_run31.txt``::

  slack  setup/func/SS  pass  0.059704 ns, u_merge.leaf_hold[3]$_DFFE_PP_/QN to u_merge.sum1[16]$_DFFE_PP_/D
  slack  hold/func/FF   pass  0.007139 ns, u_eval0.s1_gy[23]$_DFFE_PP_/QN to u_eval0.s1_gy[25]$_DFFE_PP_/SI
  ir     drop/VDD       pass  1.4608 % (at most 3), 9.2 mV at u_cache.u_tag1.g_macro.u_mem
  ir     drop/VSS       pass  1.4365 % (at most 3), 9.05 mV at u_cache.u_tag2.g_macro.u_mem
  power  total          pass  81.33 mW on the run test=workload, mode func, corner SS

The table below compares the two runs.

=================================== =================== ===================
Figure                              Run 30              Run 31
=================================== =================== ===================
Spare clusters, cells               43, 950 (1.18%)     42, 928 (1.15%)
Farthest cell from a cluster        22.4 um             21.5 um
Utilization at placement (check)    60.9%               60.9%
Edges over the adjusted capacity    2, none short       1, none short
Tightest global-route area          96%                 94%
Router violations, DRC              0, pass             0, pass
Setup slack at SS                   +46.4 ps            +59.7 ps
Hold slack at FF (10 ps)            +6.1 ps             +7.1 ps
Worst data-net transition           not recorded        88.9 ps
Mean core clock arrival, tree stage 293.9 ps            293.5 ps
Mean core clock arrival, routed     not recorded        301.2 ps
Port register skew                  not recorded        13.0 ps
IR drop VDD / VSS                   not run             1.46 / 1.44%
Power at SS, workload               not run             81.33 mW
Hold buffers, cell area             3.04%               3.01%
Placed cells (final)                not recorded        88,200
Sign-off                            FAIL (one cause)    SIGNOFF PASS
=================================== =================== ===================

The routed mean clock arrival of 301.2 ps lies within D0's budget of
303 ps, and the IR drop stays at A0's figure, since its worst points are
the tag macros, whose current the outline does not change. The
utilization that the sign-off reports on the final layout (63.9%) counts
the clock tree, the repairs and the hold buffers. The floorplan check
measures the placed design, to which the specification's 60% +- 3 refers.

3 Not checked
=============

The whole sign-off of run 30 stopped its electrical, power and IR checks
at the netlist reader, so run 30 has no figures for them. The metal-only
stepping D1 and its frozen check do not exist yet, so no spare cell has
been used in a fix.
