.. ----------------------------------------------------------------
.. 24_b1_eco.rst  B1 stepping: functional ECO on B0's layout
.. ----------------------------------------------------------------

=====================================================
Runs 24 to 27: the B1 ECO on B0's routed layout
=====================================================

.. image:: ymir_hzb_b1_run26.png
   :width: 600

The picture is B1's placement (run 26): the copied cones in red around
the command unit, the repair's buffers in red elsewhere, and the removed
dead gates as black crosses. Macros are blue, and fill is left out.

B1 adds the overlap rejection of the B1 plan to the command unit as an ECO
on B0's final database (B0 plan, and B1 plan, section 4). Every figure is
at SS with 5% OCV unless marked, and every figure that involves a macro is
an estimate.

1 The stage
===========

``make b1`` runs five steps in ``build/ymir_hzb_b1``: synthesis of the
patched RTL copy, the search for changed endpoints, the cone copy with the
dead-gate sweep, placement and routing (``eco/b1.tcl``), and the B0 stage
as B1's repair (``eco/b0.tcl`` with ``STEPPING=B1``). Its own reports are
``cones/reports/endpoints.rpt``, ``cones/reports/cones.rpt``,
``final/reports/census.rpt``, ``changes.rpt`` and ``final_timing.rpt``,
and ``make b1-changes`` compares the result with B0's DEF.

The endpoint search simulated the released and the patched netlists on
16,384 random values of every register, macro output and input port and
found exactly the five expected registers::

  random vectors compared                  16384
  endpoints compared                       21098
  changed endpoints                        5
  cells copied                             240
  term u_cmd.range_overlap as              eco_b1_range_overlap
  u_cmd.entry_reject[0]$_DFFE_PP_                  D   cone  226 cells (released 41)
  u_cmd.walking$_DFFE_PP_                          D   cone  225 cells (released 36)

2 Run 24: cones synthesized at the design's period
==================================================

The first ECO, at the design's period of 888.8 ps for synthesis, copied
226 cells and removed 33, and the stage's census of the routed cones read
-203.1 ps at SS on the five changed registers and 58 pins over 110 ps::

  func_SS       -203.12      20.50            0           58
  u_cmd.depth_base[0]$_DFFE_PP_/CLK  357.8 (clock network delay, launch)
  u_cmd.walking$_DFFE_PP_/CLK        305.2 (clock network delay, capture)
  eco_b1_176 .. eco_b1_213            OA211, AO332, 5 x OA332, AO332, AO331: 440 ps
  u_cmd.walking$_DFFE_PP_/D          1358.4 arrival, 1155.2 required

Synthesis had mapped each compare as a ripple of OA332 gates, 21 levels
to ``walking``, because its own estimate met the period with ideal clocks.
In B0's layout the prep clock's gated branch reaches the launching
registers 52.6 ps after the decision registers' clock, and the copied
cells, placed between registers up to 86 um apart, see B0's wires. The
repair stage then stopped on a name clash: B0's stage names its hand
buffers ``eco_slew_hand*``, which B0's layout already held. B1's cells now
carry ``b1`` in their names.

3 Run 25: cones synthesized at 500 ps
=====================================

Synthesis of the patched copy now times it at 500 ps (15 levels on the
deepest cone). Only the five cones reach the layout. The census read
+48.4 ps at SS and 21 slow pins, and the repair closed them in two rounds.
The sign-off's frozen check then failed on placement::

  FAIL  frozen       6 of 7 items passed, 207 s
        fail placement: 2 changes: _065693_ (was 190.944 74.25 MX, is 190.89 74.25 MX), eco_slew20276 (...)
        note: placement: frozen.except allows 33 changes

The repair had resized four cells of B0 and moved two of them by 54 nm.
It now resizes and moves only the copied cells (``MOVABLE=eco_b1_*``) and
locks every other cell through its fixes, since buffer insertion also
nudges neighbours: a first try with resizing alone left nine cells of B0,
a register among them, moved by 54 nm.

4 Run 26: the B1 layout
=======================

Run 26 (commit ``8625df6``, then rebuilt unchanged at ``1aa2032``) is the
layout that B1 signs off. The stage's own timing of the routed layout::

  scene        setup_ps    hold_ps    hold_ends    slow_pins
  func_SS         30.78      20.51            0            0
  func_TT        199.22      12.66            0            0
  func_FF        261.91       4.84            0            0

``make b1-changes`` against B0's final DEF::

  cells added                             312
  cells removed                            33
  cells resized                             0
  cells moved                               0
  fill and taps added                     491
  fill and taps removed                   338
  nets routed again or new                513
  share changed                        0.430%  (of 80305 placed cells)
  power and ground wiring                same
  Wire and via pieces added or removed, by layer
    M1 1739   M2 5306   M3 3658   M4 1535   M5 832   M6 147   M7 10

Of the 312 cells added, 240 are the copied cones and 72 the repair's
buffers on register outputs that now drive the cones too. M1 changes
where cells and fill were placed. The few pieces on M6 and M7 belong to
rerouted nets of the copied cells. The power grid is unchanged.

The project's proofs on run 26::

  equiv_synth    EQUIVALENT   patched RTL against its synthesized netlist
  equiv_b0       EQUIVALENT   B0's final netlist against B1's with eco_b1_range_overlap tied low
  equiv_term     EQUIVALENT   cones of the term and the five registers, B1 against the synthesized netlist
  equiv_b0_bad   difference found with the term left in
  equiv_term_bad difference found with eco_b1_120 turned from AND2 into OR2

5 Run 27: sign-off of B1
========================

``signoff run signoff/ymir_hzb_b1.toml --record`` on run 26's layout, at
commit ``71d3027`` after ``make b1-own-checks``, gave SIGNOFF PASS with 30
checks passed (``runs/signoff_b1_run27.txt``)::

  PASS  frozen       7 of 7 items passed, 272 s
        note: placement: frozen.except allows 33 changes
  slack       setup/func/SS   pass  0.039135 ns (at least 0), u_wcomb.wr_valid$_DFFE_PP_/QN to u_merge.level1_range[34]$_DFFE_PP_/D
  slack       hold/func/FF    pass  0.003719 ns (at least 0), u_reducer.tree3_max[63]$_DFF_P_/QN to u_wcomb.g_level[3].places[383]$_DFF_P_/SI
  electrical  slew/func/SS    pass  0 pins over; worst u_merge.leaf_hold[60]$_DFFE_PP_/SE 0.1024 ns (at most 0.11)
  goals       b1_change_share 0.004296 (at most 0.02)

The table below sets B1's sign-off figures beside B0's release run 18.

================================= ============ ============
Figure (sign-off, SS)             B0, run 18   B1, run 27
================================= ============ ============
Setup slack                       +64.4 ps     +39.1 ps
Hold slack at FF (10 ps)          +3.7 ps      +3.7 ps
Worst data transition             102.4 ps     102.4 ps
Mean core clock arrival           343.2 ps     343.3 ps
Port registers off the mean       7.9 ps       8.0 ps
IR drop, VDD                      1.50%        1.50%
Power in the workload             82.08 mW     82.08 mW
Placed cells                      80,305       80,584
Cells added, removed, resized,    414, 0, 70,  312, 33, 0,
moved (against A0, against B0)    18           0
Change share                      0.63% of A0  0.43% of B0
Verdict                           PASS         PASS
================================= ============ ============

The worst setup path is no longer the walker's (B0's +64.4 ps) but a path
from the write combiner into the merger at +39.1 ps, outside the changed
cones. It runs through a chain of B0's slew buffers (``eco_slew20275`` to
``eco_slew20285``) that lies beside the copied cells, and the detailed
router rerouted four of the chain's nets (``eco_slew20115``, ``20121``,
``20122`` and ``net9605``) although none of their cells changed. The
router moves neighbouring wires to make room, and the stage does not hold
the wires of unchanged nets. The repair also put 72 buffers beside
register outputs that now drive the copied cones too, some far from the
command unit (the red marks away from the cluster in the picture).

6 Not checked
=============

The endpoint search uses random values, so it finds and does not prove;
the proofs above decide. The rule proof starts from the unit's registered
range ends; its longer form from the descriptor's fields has not passed on z3.
