.. ----------------------------------------------------------------
.. 20_power_recovery.rst  Fast grade: power breakdown and recovery
.. ----------------------------------------------------------------

===========================================================
Runs 20 to 23: power recovery of the fast grade
===========================================================

Release 1.1 of the fast grade drew 92.71 mW at SS on its workload (run
16), and release 1.2 must draw at most 83.4 mW with every other target
unchanged (specification, section 10.5). Every figure is at SS with 5% OCV
unless marked, and every figure that involves a macro is an estimate.

1 Run 20: breakdown of release 1.1
==================================

Run 20 repeated the sign-off's power check on release 1.1's layout (run
14) at commit ``70836b3`` with ``signoff run signoff/ymir_hzb_fast.toml
--only power --out build/signoff-power20``. It gave 92.711 mW, as run 16
did. ``flow/power_breakdown.py`` (make ``fast-power-breakdown``) summed its
instance table with the fixed macro power of the limits and reproduced the
total to 0.001 mW. The cell classes are in the specification's table. The
lines below are from its report::

  Total 92.711 mW: instance power 65.791 mW and fixed macro power 26.920 mW; clock 1.25 GHz
  macro              10      33.632    0.000      1.289    26.920  61.842  66.7%
  flip-flop, free    10094   12.017    0.269      0.049    0.000   12.335  13.3%
  clock buffer       934     4.990     5.405      0.149    0.000   10.543  11.4%
  u_cache.u_line0.g_macro.u_mem  fakeram_256x128  1.000  0.125   3.363     4.450  7.942
  u_cache.u_tag0.g_macro.u_mem   fakeram7_64x21   1.000  0.487   3.364     0.890  4.382
  u_merge.u_row1.g_macro.u_mem   fakeram_256x64   1.000  0.004   3.363     2.780  6.272
  Registers: 19879, behind a clock gate 9785 (49.2%); power 2.560 mW gated, 12.335 mW free
  u_fetch.queue_low[*][*]          1536  1.000    0.0000   100.0%   1.741  1.741
  u_axi.r_queue_data[*][*]         1024  1.000    0.0277   97.2%    1.370  1.332

The macro rows give the clock edges per core cycle (every cycle) against
the share of cycles that enable the macro. Each macro's internal power is
its clock pin's, 1.345 pJ an edge whatever ``ce_in`` is, so 25.4 mW went
to macros in cycles that accessed nothing. That decided the first measure.

2 Run 21: clock gates on the macros
===================================

Run 21 built the grade with a clock gate in the SRAM wrapper of its patch
and the tree stage's handling of a macro's own gate, at commit
``8cbd288``, with ``make fast-final`` and ``make signoff-fast
SIGNOFF_FLAGS=--record``. The tree stage's power estimate (make
``fast-power-estimate``, with run 16's activity) gave 66.20 mW, against
91.97 mW for release 1.1's tree stage with the same script. The first tree
stage of the measure left a repair buffer between a gate and its macro,
because the gate's output was not yet a clock net. The stage now puts the
gate (ICGx5) at the macro's pin and keeps repair off that net.

The sign-off passed 28 checks and measured 66.99 mW, but failed on
electrical: one net, ``u_cache.s1_tag[3]``'s output to a compare gate and
to the next scan flop, reached 115.3 ps at SS against 110 ps::

  electrical  slew/func/SS   fail  3 pins over; worst _067028_/A 0.1153 ns (at most 0.11), u_cache.s1_tag[14]$_DFF_P_/SI 0.1152 ns
  goals       power_mw       pass  66.992 (at most 83.4)

The flow's own extraction after routing showed the same net at 116.9 ps
(``route_limits.rpt``). Its repairs aim at 105 ps on estimated wires, which
leaves 5 ps of the grade's 110 ps for the difference between estimate and
extraction, and this net used more. The final stage now extracts the
routed layout and puts a buffer beside the driver of every data net within
5 ps of the SDC's limit, then routes the touched nets again
(``flow/eco_slew.tcl``). On the grade it added one BUFx4f and left setup at
+28.7 ps at the layout tool's estimate. A0 has no net over 145 ps, so its
final DEF stays ``5f5ad3c2...``.

3 Run 22: the grade of release 1.2
==================================

Run 22 rebuilt the grade with that final stage at commit ``ef5dc13``
(``make fast-final``), and ``make signoff-fast SIGNOFF_FLAGS=--record``
gave SIGNOFF PASS with 29 checks passed. The layout is run 21's with one
buffer more, and its power is run 21's to 0.0001 mW::

  power       total          pass  66.99 mW on the run test=workload,cases=fast, mode func, corner SS
  goals       power_mw       pass  66.992 (at most 83.4)
  slack       setup/func/SS  pass  0.040341 ns (at least 0), axi_wready to u_axi.axi_wdata[215]$_DFFE_PP_/D
  slack       hold/func/FF   pass  0.006459 ns (at least 0), u_fetch.steer[45]$_DFF_P_/QN to u_fetch.steer[219]$_DFF_P_/SI
  electrical  slew/func/SS   pass  0 pins over; worst u_reducer.lane_max[311]$_DFFE_PP_/SE 0.09731 ns (at most 0.11)

The project's own checks passed on run 22's layout: floorplan and scan
targets (SLVT 0 of 83,065 cells at placement, 876 of 91,279 in the final
netlist), port registers within -8.6 to +10.9 ps of the mean at the tree
stage, clock-pin slew 58.5 ps at SS, scan shift through all eight chains,
four-state on the RTL and the final netlist, both equivalence proofs,
pin orders equal to ``doc/pins`` and hold buffers at 3.42% of the cell
area. A clean clone of commit ``e91c890`` rebuilt the same final DEF
(``0e0d87c1...``).

The gates left the setup slack higher than release 1.1's (+40.3 against
+14.4 ps). Release 1.1's worst path, ``rop_done_ready`` into the command
unit, is now at +42 ps at the layout tool's estimate, on a placement that
moved with the new gates. The port registers and the mean arrival moved
by a few ps, within their budgets.

Release run 23 rebuilt the grade from a clean clone of commit ``e91c890``
with ``make signoff-fast SIGNOFF_FLAGS=--release``. Its final DEF equals
run 22's, and it gave SIGNOFF PASS with 29 checks, the record check holding
all 18 figures to ``runs/signoff.csv``. The clone stood outside the
project's folder, so the lock check found no locked copy and was not
applicable there; run 22 compared the lock and passed it.

4 Comparison
============

The table below sets the sign-off's figures of the three runs side by side.

================================= ============ ============ ============
Figure (sign-off, SS)             Run 16 (1.1) Run 21       Run 22
================================= ============ ============ ============
Power                             92.71 mW     66.99 mW     66.99 mW
Macro power                       61.84 mW     36.45 mW     36.45 mW
Clock power                       11.84 mW     11.32 mW     11.32 mW
Sequential power                  14.89 mW     14.89 mW     14.89 mW
Combinational power               4.13 mW      4.33 mW      4.33 mW
Leakage power                     1.80 mW      1.78 mW      1.78 mW
Setup slack                       +14.4 ps     +40.3 ps     +40.3 ps
Hold slack at FF (10 ps)          +5.9 ps      +6.5 ps      +6.5 ps
Worst data transition             94.2 ps      115.3 ps     97.3 ps
IR drop, VDD                      1.66%        1.01%        1.01%
Mean core clock arrival           337.0 ps     331.4 ps     331.4 ps
Port registers off the mean       16.5 ps      12.0 ps      12.0 ps
Cells, synthesis and placed       66,396 and   66,237 and   66,237 and
                                  90,221       91,278       91,279
Hold buffers, share of cell area  2.98%        3.42%        3.42%
Verdict                           PASS         FAIL         PASS
================================= ============ ============ ============

The macro power fell by 25.39 mW, which the specification's estimate from
run 20 gave as 25.40 mW. The clock tree lost 0.52 mW with 51 fewer buffers
and 80 fewer leaf gates on the new placement. The logic and repair
buffers gained 0.18 mW and the hold buffers 0.02 mW. The IR drop fell with
the macros' current.

5 Not done
==========

Clock gates on the holding register groups, a smaller clock tree,
downsizing and a higher-Vt mix were estimated from run 20 and not built,
because the macro gates alone met the goal (specification, section 10.5).
The power estimate takes its activity from a simulation of release 1.1's
layout, so pins that synthesis names anew get the timer's propagated
activity. It read 1.2% under the sign-off on run 21 (66.20 against
66.99 mW). The slew repair's refusal of ports was seen on a bad input
(``make eco-slew-bad``). Its refusal of clock pins was not, because ports
are refused first in that case.
