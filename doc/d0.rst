.. ----------------------------------------------------------------
.. d0.rst  D0 derivative: B1 in a shorter strip with spares
.. ----------------------------------------------------------------

======================
Ymir-HZB D0 derivative
======================

1 Design
========

The next chip of the family has narrower memory partitions, so the strip
between the L2 slice and the ROP is shorter at the same height of 86.4 um.
D0 (level ``ymir_hzb_d0``) is B1's design laid out anew in that strip. Its
RTL is the released RTL with B1's patch ``eco/b1_rtl.patch`` applied to a
copy, and it is verified with B1's bench copy and case files (Ymir-HZB B1
stepping plan, section 5.1). Function, ports, port names, clocks, modes and
throughput are B1's. Both modes take B0's constraints
(``constraints/b0/``) with their silicon-correlated 10 ps of hold
uncertainty and 110 ps of data-net transition. A0, B0, B1 and the fast
grade are built exactly as released. D0 is the first base with spare
cells, so that its later fixes can be made in metal alone.

2 Outline
=========

The 84 um line banks still stand upright, so the core keeps A0's 312 rows
(84.24 um) and the three bands keep their order (Ymir-HZB block
specification, section 8.1). The width follows from the utilization,
counted as for A0 over the core with cells, taps, spare cells and macros.
A0 placed 19,650 um2 in its core of 42,578 um2. With about 1% more for the
spare cells, 60% needs about 33,080 um2, or 392.7 um of width. The core is
set at 7294 sites (393.876 um, 33,180 um2), and with A0's margin of 1.08 um
the die is 396.036 x 86.4 um (34,217.5 um2). This lies within the
specification's limit of 34,360 um2, which is A0's 43,857 um2 times 47/60.

The utilization of 60% (57% to 63%) and the aspect of 4.6:1 are the
derivative's targets, set beside A0's 47% and 6:1 (design review, R24).
The floorplan check (``make d0-check-floorplan``) holds the placed design
to 60% within 3 points.

The macro row keeps A0's order and spacing. The table below gives each
macro's origin in the die and its orientation on the final layout of
run 31.

============ ===================== ========= ======== ===========
Instance     Macro                 x um      y um     Orientation
============ ===================== ========= ======== ===========
``u_line0``  ``fakeram_256x128``   17.064    1.080    S
``u_line1``  ``fakeram_256x128``   41.796    1.080    S
``u_tag0``   ``fakeram7_64x21``    174.960   17.280   FN
``u_tag1``   ``fakeram7_64x21``    188.460   17.280   N
``u_tag2``   ``fakeram7_64x21``    202.014   17.280   FN
``u_tag3``   ``fakeram7_64x21``    215.514   17.280   N
``u_row0``   ``fakeram_256x64``    271.080   43.200   FN
``u_row1``   ``fakeram_256x64``    297.756   43.200   N
``u_line2``  ``fakeram_256x128``   337.500   1.080    FS
``u_line3``  ``fakeram_256x128``   362.232   1.080    FS
============ ===================== ========= ======== ===========

The halo is 2 um, and the banks of a pair stand 8 um apart, which leaves
4 um between their halos. The macros take A0's area in a smaller core, so
the standard cells fill about 53% of the area between the macros instead
of 37%, and the placer's density target rises from 0.55 to 0.65.

3 Pins
======

Every pin keeps A0's side and its order along the edge, at a position set
anew for the shorter edges. The south edge keeps its 1,185 pins on M5, and
the stretches under the two bank pairs and 3 um at each corner stay free.
The pins lie from 2.988 to 13.98 um, from 61.692 to 334.38 um and from
382.092 to 393.036 um along the die, 294.6 um of usable edge against about
407 um in A0. The mean pin step falls from 0.343 to 0.249 um, which is 5.2
M5 tracks a pin, and the six rows of port registers above the pins fill to
about 92% (design review, R19). The bus entry and its fan-out to the
reducer and the sector selects are therefore the tight spot. The global
route of run 31 left no edge short of tracks and one edge over the
adjusted capacity with tracks free, and its tightest area, (210.9, 13.7)
to (213.2, 16.0) um, lies under the east end of the tag cluster.

The 140 ROP pins lie on M5 along the north edge, in A0's span of 40 to
250 um from the core's west edge less the stretch over the western bank
pair and its keep-out, so the first lies at 61.5 um of the die (design
review, E19). The west and east pins lie on M6 in the north band, as in
A0. The pin orders for both
neighbours (``make pin-order-d0``) are committed as
``doc/pins/d0/south_l2.csv`` and ``doc/pins/d0/north_rop.csv``, and the
sign-off's rebuilt check holds them equal to the layout.

4 Power grid
============

The grid is A0's (block specification, section 8.3) and is drawn by pitch,
so it follows the outline unchanged. The chip's M8 straps keep their
places (Ymir-HZB integration notes, section 7): one VDD and one VSS strap
every 21.6 um, the first VDD strap 9.2 um and the first VSS strap 12.4 um
above the south edge. Each crossing of an M8 strap with a block M7 strap of
its net is a feed point. D0 has 145 M7 straps of each net, so it has 580
VDD and 580 VSS feed points against A0's 744 and 748. ``flow/feeds.py``
writes them from the final layout into ``signoff/ymir_hzb_d0.feeds.toml``,
which the sign-off's rebuilt check holds equal to the layout.

D0 draws B1's power on a core 22% smaller. The macros keep their area,
so the area left to the standard cells outside the macros and their halos
falls from 33,112 to 23,714 um2, and their current per unit area rises by
40% (design review, E18). Each M7 strap still carries its column's current
at most 10.8 um to a crossing, so the drop can grow at most in proportion.
A0's worst drop was 1.50% on VDD (9.46 mV) and 1.46% on VSS (9.2 mV), both
at ``u_cache.u_tag1`` (run 17). Scaled by 1.40 this bounds D0's drop at
2.10% (13.2 mV) and 2.04% (12.8 mV), and the tag macros' current is
unchanged, so the drop is expected below the bound.
The budget is the specification's limit of 3% per rail (18.9 mV at
0.63 V). D0's sign-off (run 31) measured 1.46% on VDD (9.2 mV) and 1.44%
on VSS (9.05 mV), both at tag macros, as in A0.

5 Clock tree
============

The tree has A0's construction, with its root buffer, repeater, trunk
buffers, leaf clusters of 28 and ICGx5 leaf gates (block specification,
section 8.4). The trunk from the west pin to the middle is 197 um against
A0's 253 um, 22% shorter, and the arms to the eight taps shrink by the same
factor (tap pitch 49.2 um against 63.2 um). The insertion budget is A0's
with the trunk and the routed wire scaled, as the table below gives at SS.

================= ======= ======= ===========================================
Part              A0 ps   D0 ps   Derivation for D0
================= ======= ======= ===========================================
Pin and root      25      25      one BUFx16f
Trunk to a tap    160     125     448 um x 197/253 = 349 um, about four
                                  stages of 16 to 40 ps
Tap balance       15      15      a BUFx4f ahead of the early taps
Leaf tree         110     110     four levels of 20 to 35 ps
Routed wire       30      28      about 10% over the tree's 275 ps
Budget            340     303     mean arrival at the registers
================= ======= ======= ===========================================

The port-skew check (``make d0-port-skew``) holds the port registers
within 30 ps of the mean, every clock pin's slew within 110 ps and the
mean at SS within D0's 303 ps. A0's routed mean came out 3.2 ps over its budget because
the router draws the trunk's double-width rule at the least width (block
specification, section 10.4), and D0 keeps that rule. D0's mean was
293.5 ps at the tree stage and 301.2 ps on the sign-off's extraction of
the routed layout (run 31), within the budget.

6 Spare cells
=============

The spare cells stand in clusters of the kinds that metal fixes need, all
RVT, and come to about 1% of the placed cells, which the utilization
counts. The table below gives one cluster.

=================================== ====== ========================================
Cells                               Each   Use
=================================== ====== ========================================
TIELOx1                             1      its net ties every input of the cluster
INVx2, BUFx2                        3
NAND2x1, NOR2x1, AOI21x1, OAI21x1   2
AO22x1, AOI22x1                     1      with an inverter, a multiplexer
XOR2x1                              1
SDFHx1                              4      scan flops on ``core_clk``, chains 0 to 6
Total                               22
=================================== ====== ========================================

The kit has no MUX2, so AO22 and AOI22 stand in for it (design review,
R20). The tie cell, the gates and the tie net are dont_touch, and no spare
gate output drives a net. A spare flop has D on the tie net, SE on
``scan_en``, QN on a net of its own and its clock pin on the ``core_clk``
port net, where the tree builder hangs it at a leaf of the ungated tree.
The flops are left without dont_touch, which would stop the tree builder,
and are stitched into chains 0 to 6 by location, so a flop taken into use
by a metal fix is already clocked and scanned. The cluster nearest the
median position of the ring node's cells holds four more SDFHx1 on
``ring_clk`` in chain 7, because metal alone cannot move a flop to the
other tree and chain (design review, R22). Every flop but the four
reset-synchronizer flops is on the eight chains (design review, R21).

Every standard cell must lie within 25 um of a cluster centre, of which
2 um is kept for legalization, so the grid is sized for 23 um. The centres
stand in rows at 16, 44 and 72 um above the core's south edge. The lowest
lies above the south band, which the combiner's and the AXI4 port's
registers alone fill to about 12 um at the density target, with its pin
fan-out (design review, E20), and the top one lies 12.24 um below the
north edge. A column pitch p keeps the south corner in reach while
(p/2)^2 + 16^2 <= 23^2, that is p <= 33.0 um, so the core is divided into
the fewest columns of at most 32 um. D0 has 13 columns of 30.3 um with a
centre in the middle of each, and no point of the bare grid lies farther
than 22.0 um from a centre.

A centre that falls in a macro halo, widened by 2 um, moves to the nearest
clear point at its edge. The channel between the banks of a pair holds
their pin logic and must be covered (design review, R23), so it gets
centres at 1/4 and 3/4 of the height unless the grid already puts one
there, as it does in both channels of D0. A centre is then added at the
nearest clear spot to each placed cell still beyond 23 um. Each cluster is
set in rows up to 6 um wide around its centre, narrower in a channel, and
legalized with the rest. ``flow/spares.tcl`` places the clusters after
global placement and ahead of scan stitching.

Run 31 added three centres and placed 42 clusters of 928 cells, 1.15% of
its 80,474 placed cells (taps aside), with 168 core and 4 ring spare
flops, and its farthest standard cell lies 21.5 um from a cluster centre.

The spare-cell map (``make d0-spare-map``) is written from the final DEF
and carried in the hand-off as ``spare_map.csv``, one row a spare cell with
the columns ``cluster``, ``cell``, ``master``, ``x_um``, ``y_um``
(lower-left corner), ``orient`` and ``tie_net``, and for a flop its
``clock`` port, ``chain`` and ``position`` in the chain, traced in the
final layout (design review, E22). The tie net of cluster k is
``spare_k_tie_net``, since a net named like its tie cell reads in SPEF as
a pin of that cell. The map is refused where a signal net has a wire on
M1, which D1 must leave as it is (design review, E21). The router draws
signals on M2 to M7 only.

7 Metal-only stepping D1
========================

A later stepping D1 may change V1 and every layer above it. Every cell,
tap and fill of D0 and all of M1 must stay as they are, and D1's frozen
check will hold them (design review, R18). Every cell pin of the kit is an
M1 shape reached by a V1 via, and a spare gate's output has no net, wire or
via in D0. Using a spare gate therefore needs a new V1 onto its output and
moved V1 vias at its inputs, so a rule that started above V1 would leave
only the spare flops usable. The D1 stepping specification describes the
first such stepping, which takes 18 of the spares.

8 Targets
=========

The table below gives D0's targets and the check or run that holds each.
The sign-off configuration is ``signoff/ymir_hzb_d0.toml``, with the
specification's limits for D0 in ``signoff/ymir_hzb_d0.limits.toml``.

============ ============================================================================ ====================
Target       D0                                                                           Held by
============ ============================================================================ ====================
Limits       B0's: 888.8 ps clock, 10 ps hold and 27 ps setup uncertainty, 110 ps         ``signoff-d0``
             data-net transition, A0's port budgets, IR drop 3% per rail, M1 to M7,
             at most 100,000 cells
SLVT         at most 25% of cells on the final layout, without and with taps, fill and    ``d0-flavors``, ``d0-flavors-bad``
             decap (0.74% and 0.69% in run 37)
Outline      die at most 34,360 um2, 86.4 um high, utilization 60% within 3 points        sign-off goal, ``d0-check-floorplan``
Pins         A0's sides and order along each edge, pin orders for both neighbours         ``d0-check-floorplan``, sign-off rebuilt check
Spare cells  0.75% to 1.5% of placed cells, each kind in each cluster, gates tied and     ``d0-check-floorplan``, ``d0-check-floorplan-bad``,
             dont_touch, core and ring flops, every standard cell within 25 um of a       ``handoff-d0``
             centre, spare-cell map in the hand-off
Scan         every flop but the four reset-synchronizer flops on the eight chains, ring   ``d0-check-floorplan``, ``d0-scan-shift``
             flops on chain 7 alone, shift through all eight
Hold buffers under 8% of the cell area                                                    ``d0-hold-share``
Throughput   B1's at 480 cycles, at least 980 plane and 245 raw tiles per kcycle          sign-off bench goals
Equivalence  final netlist against the patched RTL with ``scan_en`` at 0, proved          ``d0-equiv``, ``d0-equiv-final``, sign-off equiv and rtl
Early and CI through global placement with the floorplan check and the early sign-off,    ``d0-early``, ``ci-d0``
             within CI's 20 minutes
============ ============================================================================ ====================

``make d0`` builds the layout to GDS in ``build/ymir_hzb_d0``, and ``make
signoff-d0`` runs the project's checks and the whole sign-off.
``d0-check-floorplan-bad`` plants 15 faults, 4 of them in the spare cells,
and passes only when the check finds all of them.

Run 31 is D0's signed-off layout (``make signoff-d0`` at ``d49cca4``,
SIGNOFF PASS with 29 checks). Setup slack is +59.7 ps at SS, hold slack
+7.1 ps at FF with 10 ps uncertainty, the worst data-net transition
88.9 ps, the IR drop 1.46% on VDD and 1.44% on VSS, the workload power
81.33 mW at SS, and the hold buffers take 3.01% of the cell area. The
floorplan check measured 60.9% at placement, and the placed and final
netlists were proved equal to the patched RTL in a chain (``make d0-equiv``
and ``d0-equiv-final``). ``ci-d0`` ran within the whole CI's 1,305 s on a
clean clone of ``d49cca4``, while a sign-off loaded the machine. The
release runs 32 and 36 rebuilt D0's final DEF byte for byte from clean
clones of ``27982b4`` and ``8f0ddc2`` and signed it off again with the
release bars. Every
figure that involves a macro rests on its typical-only view and is an
estimate.
