.. ----------------------------------------------------------------
.. 13_fast_grade.rst  Fast grade: trial, first layout and trunk trial
.. ----------------------------------------------------------------

===========================================================
Runs 13 to 15: the fast grade at 0.8 ns
===========================================================

The fast grade runs ``core_clk`` at 800 ps with 10 ps of hold uncertainty
and a 110 ps transition limit, on A0's floorplan, grid, pins and clock
tree design (specification, section 10). Every figure is at SS with 5% OCV
unless marked, and every figure that involves a macro is an estimate.

1 Run 13: A0's RTL at 0.8 ns
============================

Trial run 13 placed the unchanged A0 RTL (512-entry tile queue) with the
grade's generated constraints, scan flops, clock gates, OCV and
uncertainty, at commit ``7b50940``, with
``make final RUN=build/fast-trial DESIGN_JSON=design.json
FUNC_SDC=constraints/fast/func.sdc SHIFT_SDC=constraints/fast/shift.sdc``.
Before the clock tree, 23 endpoints failed, all listed below by start and
end point (``place_setup.rpt``)::

  unit         endpoints   failing      tns_ps  worst_ps
  u_axi             5786        17      -550.5     -50.8
  u_wcomb           8864         3       -28.9     -22.4
  u_cache           2974         2       -34.0     -19.8
  u_csr              662         1        -2.4      -2.4
  u_merge           1362         0         0.0       7.7
  u_eval0           3754         0         0.0      49.0

     1     -50.8     17      2  axi_wready                    u_axi.axi_wstrb[0]$_DFFE_PP_/D
     3     -22.4     18      7  u_wcomb.wr_valid$_DFFE_PP_/QN  u_wcomb.wr_data[45]$_DFF_P_/D
     4     -19.8     14      5  u_cache.u_tag1.../rd_out[16]   u_cache.u_line0.../addr_in[0]
     6      -2.4     18      1  ring_rst_n                     u_csr.u_sync.meta[1]$_DFF_P_/D

The total negative slack was -615.7 ps. ``axi_wready`` enables the 576
W output registers along the whole south edge, and its 360 ps budget
leaves 440 ps inside the block. The clock tree stage's repair buffered
that net and sized the rest: the trial ended at +28.8 ps of setup and
+7.1 ps of hold at the layout tool's estimate after routing, with no
router marker. This decided that the grade needs no logic change for
timing, and that the tag path keeps its single cycle.

2 Run 14: the grade
===================

Run 14 built the grade's own RTL (640-entry queue) at commit ``d5922aa``
with ``make fast-final``. The bench's workload on this RTL at 534 cycles
gave 993 plane and 250 raw tiles per kcycle. The table below compares it
with run 13.

================================= ============ ============
Figure                            Run 13       Run 14
================================= ============ ============
Cells at placement (with taps)    87,116       89,094
Utilization at placement          --           48.1%
WNS / TNS at placement            -50.8 / -616 -40.6 / -684
Setup, layout tool, final         +28.8        +11.2
Hold at FF, layout tool, final    +7.1         +7.5
Over capacity entering routing    --           3 gcell edges, 0 short
Router markers                    0            0
================================= ============ ============

The sign-off command's timing of run 14 (``--only
slack,clocks,electrical``, extracted parasitics) passed every item: setup
+14.4 ps at SS (the worst path ``rop_done_ready`` to the command unit's
``entry_valid[0]``, through five hold buffers of the input's 0 ps minimum
delay), hold +5.9 ps at FF with 10 ps of uncertainty, and no transition
over 110 ps. The project's own checks passed: floorplan and scan targets
(SLVT 0 of 82,724 cells at placement), port registers within -10.3 to
+12.9 ps of the mean at SS, clock-pin slew 56.2 ps at SS, scan shift
through all eight chains, four-state on the RTL and final netlist, both
equivalence proofs and the pin orders equal to ``doc/pins``.

The first synthesis of the patch, with the queue in one 640-entry array,
warned that the queue read can pass the array's end (specification, 10.2),
so the queue was split into a 512-entry and a 128-entry part before run 14.

3 Run 15: trunk rule at 0.16 um
===============================

A0's routed mean clock arrival is over the plan's budget because the
router draws the trunk's double-width rule at the least width. Trial run
15 built run 14 with ``TRUNK_WIDTH=0.16 TRUNK_SPACING=0.064``. The table
below compares the sign-off's figures.

=============================== ============ ============
Figure (sign-off)               Run 14       Run 15
=============================== ============ ============
Mean core clock arrival at SS   337.0 ps     332.8 ps
Port registers off the mean     16.5 ps      12.7 ps
Setup at SS                     +14.4 ps     +12.7 ps
Hold at FF                      +5.9 ps      +7.0 ps
Electrical                      pass         fail
=============================== ============ ============

In run 15 the repair left ``core_rst_n`` with no input buffer, which the
sign-off's electrical check refuses. The wider trunk took 4.2 ps off the
mean arrival, which no budget of the grade needs (run 14's 337.0 ps is
already under the plan's 340 ps), and gave nothing to the period's
critical paths, so the grade keeps A0's rule.
