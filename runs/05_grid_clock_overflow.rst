.. ----------------------------------------------------------------
.. 05_grid_clock_overflow.rst  Power grid, clock tree and routing overflow
.. ----------------------------------------------------------------

===================================================
Run 5: power grid, clock tree and routing overflow
===================================================

Run 4 passed every sign-off check but static IR drop (VDD 11.96%, VSS
7.26% against 3%), entered detailed routing with 10 overflowing gcell
edges, and had a mean clock arrival of 392 ps at SS against the plan's
300 ps. Run 5 fixes each at its cause. The RTL and the outline are
unchanged.

1 IR drop
=========

The project's probe (``flow/ir_probe.tcl``) solves one rail of a layout
with the instance power of the sign-off's workload run and can make chosen
layers ideal, so that the drop at the worst point splits by layer. On run
4 with its own feed points it gave the sign-off's figures exactly (VDD
75.3 mV at 501.7, 3.0 um; VSS 45.7 mV at ``u_cache.u_tag3``). The split,
from cumulative runs with M7, V6, M6, M5 and V5, and M4 to V2 made ideal,
is given in the table below (mV).

================================= ======= ===== ========= ========== ======
Case                              Total   M7    V6 + M6   M5 to V2   Rails
================================= ======= ===== ========= ========== ======
Run 4, old feeds, VDD east end    75.3    22.2  51.0      1.0        1.1
Run 4, old feeds, VSS at tag3     45.7    25.4  16.5      3.8        0.0
Run 4 grid, chip feeds, VDD tag1  23.5    11.7  8.0       3.9        0.0
Run 4 grid, chip feeds, VSS tag1  22.9    10.7  8.5       3.8        0.0
Run 5 grid, chip feeds, VDD tag2  10.9    6.2   0.9       3.9        0.0
Run 5 grid, chip feeds, VSS tag2  9.1     3.7   1.6       3.8        0.0
================================= ======= ===== ========= ========== ======

With the old feeds (every fifth M7 strap on two lines, none east of
x = 437 um) M6 carried the east end's current 65 um sideways. The feed
points now model the chip's M8 straps over the block (integration notes,
section 7): one pair every 21.6 um, each crossing of an M8 strap with an M7
strap of its net a feed, 372 on VDD and 376 on VSS, uniform over the die.
On the run-4 grid that left 3.7% and 3.6%, with the tag cluster worst and
M7 and M6 the largest parts. M7 carries signals for under 5% of its tracks,
so its straps went from 0.544 um every 10.8 um to 1.088 um every 5.4 um a
net, VDD and VSS 2.7 um apart. Probes of four grids on the run-4 cells:

================================================ ======== ========
Grid (chip feeds)                                VDD      VSS
================================================ ======== ========
Run 4 grid                                       3.73%    3.64%
M7 0.544 um every 5.4 um                         2.21%    2.11%
M7 1.088 um every 5.4 um (run 5)                 1.74%    1.45%
M7 0.544 um every 5.4 um, M6 every 2.7 um        1.50%    1.55%
================================================ ======== ========

The M6 option was not taken, because M6 is the busiest east-west signal
layer. The whole sign-off of run 5 then failed DRC on the 1.088 um straps
(148 markers of M7.W.2, at most 0.64 um across M7's direction), so run 7
carries the same copper as two straps of 0.544 um a net every 5.4 um. A macro grid with M6 straps over each macro broke the core grid's
connectivity (PSM-0069) and was dropped. The probe on run 5's final layout
gives 1.73% on VDD and 1.45% on VSS, worst at ``u_cache.u_tag2``, with the
instance power of run 4's workload run. The sign-off's figure is in the
README.

2 Routing overflow
==================

Run 4's overflow lay at the south edge beside the east banks, where pins
under a full-height bank could only leave along the core's edge (tightest
area 487.9 to 490.2 um, 98%). The fixes were judged at global routing.

================================================ ===============================
Change                                           Overflowing edges after GRT
================================================ ===============================
Run 4                                            10
No pin under a bank                              6 (bank channel ends, tags)
No pin over a bank pair, routability placement   5
Routability aimed at 90% of capacity             0
================================================ ===============================

The pins now skip each pair of banks with its channel, which hold the
banks' own pins, and the placer swells cells where global routing finds
them short of tracks until demand is under 90% of capacity. Run 5 entered
detailed routing with no overflow and left it with 0 router markers. The
same result came at four and eight threads.

3 Clock tree
============

At SS a stage of the LVT trunk took 21 to 61 ps, and below each tap the
tree builder made five levels over clusters of 16 registers. Three trial
trees on run 5's placement (SLVT buffers in each):

============================ =========== ========== ==========
Leaf clusters                Mean (SS)   Latest     Port skew
============================ =========== ========== ==========
16 registers in 12 um        337 ps      398 ps     -12 to +13
28 registers in 18 um        323 ps      368 ps     -10 to +14
40 registers in 24 um        326 ps      370 ps     -10 to +10
============================ =========== ========== ==========

Clusters of 28 took one level out and 40 no more, so 28 was kept. The leaf
clock gates (ICGx3 on 24 registers) gave 85 ps of clock-pin slew at SS, so
they became ICGx5. ``make port-skew`` on run 5:

=============================== ============== ==============
Figure                          Run 4          Run 5
=============================== ============== ==============
Mean arrival, core_clk, SS      391.7 ps       315.4 ps
Latest arrival, SS              457.4 ps       363.8 ps
Port registers off the mean     -6.6 to +7.9   -11.4 to +12.1
Worst clock-pin slew, SS        about 84 ps    56.4 ps
Worst clock-pin slew, FF        --             30.2 ps
SLVT cells                      0              696 (0.9%)
=============================== ============== ==============

The plan's budget is now derived from the 505 um strip and these stage
delays (plan, section 8.4) at 340 ps for the mean.

4 Layout
========

=================================== ============ ============
Figure (flow reports)               Run 4        Run 5
=================================== ============ ============
Setup after detailed route          +39.7 ps     +61.1 ps
Hold after detailed route (FF)      +9.3 ps      +8.8 ps
Overflow entering detailed route    10           0
Router markers                      0            0
Utilization, placed                 46.3%        46.2%
=================================== ============ ============

.. image:: ymir_hzb_a0_run5.png
   :width: 600

The picture is run 5's routed layout.

5 Whole sign-off
================

``make signoff`` from a clean clone of commit ``2b6e2ab`` rebuilt the
layout (the same as above at eight threads) and ran the whole sign-off
(54 minutes at six cores). IR drop passed, and DRC failed on the new M7
straps::

  PASS  ir           2 of 2 items passed, 2504 s
        note: static, with ideal supplies: VDD at the 372 points of power.sources; VSS at the 376 points of power.sources
  FAIL  drc          3 of 4 items passed, 3145 s
        fail rule/M7.W.2: 148 of 'Max. horizontal width of M7 : 640nm' at (79.38, 43.20) in ymir_hzb, ...
  SIGNOFF FAIL ymir_hzb (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, levels, faults, record
  figures: ... power_mw=81.268 period_ns=0.8888 setup_slack_ns=0.068019 hold_slack_ns=0.008654 ...

The sign-off's drop was 1.70% on VDD (10.7 mV) and 1.26% on VSS (7.9 mV),
both at ``u_cache.u_tag2``, and its mean core clock arrival at SS on the
routed layout 329.4 ps, with the worst clock-pin slew at TT 37.3 ps
against its 60 ps. Every other check passed, among them slack, clocks, electrical, gate-level
simulation, mutants, equivalence, LVS and the locked limits, now judged in
the project's own folder. The straps were redrawn in run 7.
