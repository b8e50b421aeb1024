.. ----------------------------------------------------------------
.. 07_a0_signoff.rst  A0 signed off with the redrawn M7 straps
.. ----------------------------------------------------------------

============================================
Run 7: A0 signed off with redrawn M7 straps
============================================

Run 5's whole sign-off failed only DRC, on its 1.088 um M7 straps, which
break the deck's 0.64 um limit across M7's direction (M7.W.2). Run 7 draws
the same copper as two straps of 0.544 um for each net every 5.4 um (one
every 2.7 um, VDD and VSS 1.35 um apart), which doubles the feed points to
744 on VDD and 748 on VSS. Nothing else changed. Global routing again ended
with no overflow, and detailed routing with no marker.

``make signoff-a0 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``a64d414`` rebuilt the layout and ran the project's own checks and the
whole sign-off (47 minutes at eight cores). It ended::

  PASS  drc          3 of 3 items passed, 2693 s
  PASS  ir           2 of 2 items passed, 2786 s
  SIGNOFF PASS ymir_hzb: 29 passed; not applicable: frozen, antenna, levels, faults, record

and wrote the figures to ``runs/signoff.csv``. A longer excerpt stands in
``signoff_a0_run7.txt``. The main figures against run 5 are below.

=================================== ============= =============
Figure (sign-off)                   Run 5         Run 7
=================================== ============= =============
IR drop, VDD                        1.70%         1.50% (9.5 mV)
IR drop, VSS                        1.26%         1.46% (9.2 mV)
Setup slack, func, SS               +68.0 ps      +64.2 ps
Hold slack, FF                      +8.7 ps       +8.7 ps
Worst data slew, SS                 --            118.4 ps
Mean core clock arrival, SS         329.4 ps      343.2 ps
Worst clock-pin slew, TT            37.3 ps       36.3 ps
Power, workload at SS               81.3 mW       82.1 mW
DRC                                 148 (M7.W.2)  0
=================================== ============= =============

The project's checks on the same build passed: floorplan and scan targets
(46.2% utilization, 8 chains of 19,487 flops, no SLVT cell at placement),
port skew on the tree (mean 329.3 ps at SS, port registers -7.2 to +5.7 ps
off the mean, worst clock-pin slew 56.5 ps at SS and 29.8 ps at FF), scan
shift and four-state, and the pin orders.

The mean clock arrival on the routed layout, 343.2 ps at SS, is 3.2 ps over
the plan's derived budget of 340 ps, while the tree stage's own figure is
329.3 ps. The tree came out 14 ps slower than run 5's after the grid
change. It is listed in ``signoff/pending`` as an own item; the port
budgets count from the mean and are not affected.

.. image:: ymir_hzb_a0_run7.png
   :width: 600

The picture is run 7's routed layout, which B0 starts from.
