.. ----------------------------------------------------------------
.. b0.rst  B0 stepping: the re-signed A0 layout
.. ----------------------------------------------------------------

=========================
Ymir-HZB B0 stepping plan
=========================

1 Scope
=======

B0 re-signs the A0 layout of Ymir-HZB at two tighter limits and changes
nothing else. The hold uncertainty of every clock in every mode becomes
10 ps (A0: 5 ps), and the maximum transition becomes 110 ps (A0: 150 ps).
Setup uncertainty, periods, port budgets, corners, derates, the IR-drop
limit, the outline goal and the macro power figures stay at A0's values.

B0 is one scripted stage on A0's routed and filled database. A0's RTL,
constraints and layout scripts are not changed, so a build makes A0 first
and derives B0 from it. No RTL or testbench change is planned. If one were
needed, it would be a patch under ``eco/`` applied to a copy.

2 Frozen
========

The following are frozen and are compared with A0's final database by the
sign-off's frozen check:

=============== ==================================================================
Item            Rule
=============== ==================================================================
Logic           only sizes, buffers and inverter pairs may differ; registers keep
                their names
Clock tree      every clock buffer, clock gate and clock net keeps its cell,
                place and sinks
Registers       no flip-flop, latch or macro is resized, moved or removed
Ports and pins  every pin keeps its shape, layer and place, and each edge its
                order
Outline         die 507.6 x 86.4 um and core 505.4 x 84.2 um
=============== ==================================================================

Only combinational cells on data paths may be resized or moved, and new
buffers and delay cells may be added on data nets. A cell that is resized
keeps its function (buffer for buffer, inverter for inverter, the same gate
in another drive or threshold flavor). SLVT stays barred for every new or
resized cell, so the SLVT share of at most 25% of cells cannot rise.

The tools do not know the freeze, so the stage enforces it. Before any
repair every register, latch, macro, clock buffer, clock gate and clock
net is marked dont-touch. After the stage a script of the project
compares the master and place of every register and macro with A0's and
fails on any difference, and the sign-off's frozen check compares logic,
clock tree, ports, pins, pin order and outline.

3 Budgets
=========

At most 4% of A0's instances may be added, resized or moved. The share is
``(cells_added + cells_resized + cells_moved) / placed_cells``, with the
figures of the sign-off's frozen check and the placed-cell count of A0's
own sign-off run, which counts the same instances. The stage's own share
counts as the sign-off's count did on run 8 (414 added, 70 resized, 18
moved): new fill and fill renamed to another size are left out, and a
moved fill cell counts. Its report gives the share with all fill counted
too (2.08% on run 8). Hold buffers
are the cells that a hold repair adds, recognized by their names (A0's
``hold*``, B0's ``eco_hold*``), and those of A0 and B0 together must stay
under 8% of the cell area (macros, taps and fill excluded). Setup slack
must stay at or above zero in both modes at SS, TT and FF.

The count of misses (section 4) is a gate. The stage estimates the
changes as the number of slow nets plus the hold endpoints, and the hold
area as A0's plus one buffer for each hold endpoint, and stops before any
change if either estimate is over its budget.

4 Counting the misses
=====================

The ECO starts by timing A0's final database at the B0 limits, at SS, TT
and FF together, in the func and shift modes, with the parasitics
extracted from A0's layout for each corner. It lists:

* hold endpoints under 0 at 10 ps uncertainty, per mode and corner, with
  the worst paths (scan shift paths are hold paths too),
* data nets over 110 ps of transition per corner, by driver kind (register
  output, combinational gate, port buffer, repair buffer) and by cause
  (fanout, wire length, weak driver),
* clock pins over 110 ps. The frozen tree cannot be changed, so any such
  pin stops the stage with an error (the A0 tree is built to at most
  110 ps at SS for this reason).

5 Fixes
=======

Transition comes first, because every transition fix changes delays that
hold and setup then see. Every fix aims below its limit, so that the
extraction after routing does not undo it: transition at 100 ps and hold
at 2 ps of margin, with the changed nets estimated from placement.

1. A slow net with a combinational driver: the driver is resized up. If
   the load is mostly wire, the driver is already the largest, or no free
   site lies beside it, a buffer is inserted near the loads instead, on
   the nearest free site outside the macros' keep-outs.
2. A slow net driven by a register output or a macro pin: the driver is
   frozen, so a buffer is placed beside the driver and takes the net's
   loads.
3. Hold at 10 ps: the hold repair at SS and FF together, first in func and
   then in shift with the scan enable at 1. Delay goes on the part of the
   short path that the long path does not share, or on the endpoint only
   where the endpoint's setup slack allows it. An endpoint that neither
   can fix is listed, and the stage stops rather than trade setup away.
4. Setup: a path that the fixes push under zero is repaired by sizing,
   threshold voltage included (SLVT stays barred), and then by buffers (no
   cloning, pin swapping or buffer removal). Sizing alone left a 6.6 ps
   miss in trial run 12. The stage fails if any setup slack stays
   negative.

The four steps run in a bounded loop of at most three rounds. After each
round both modes are timed at every corner, and the loop ends when one
whole check is clean.

Each cell that a repair adds first takes the nearest stretch of fill wide
enough for it, since the repair leaves it on top of the fill. Every
unchanged A0 cell is locked while a detailed placement puts the new,
resized and repair-moved cells on legal sites, and moves above 10 um are
refused. Fill
and decap come out only where a new or resized cell needs their sites,
and the gaps are filled again afterwards. The touched nets are those on a
new, resized or moved cell and those whose wires cross a new cell. They
lose their wires, and an incremental global route and a detailed route
reroute them on the same layers as A0 (M2 to M7). Antennas are checked
and repaired, the router's check must find nothing, and the stage writes
the database, DEF, netlist and GDS like A0's final stage. The layout is
then extracted again at every corner and timed in both modes at the B0
limits, and the stage fails on any miss.

6 Constraints and configuration
===============================

Each mode has a B0 constraint file beside A0's, written from it by a short
generator that changes only the hold uncertainty and the maximum
transition, and that fails if A0's file sets an uncertainty without
``-setup`` or ``-hold`` or between clock pairs, or states either value
more than once. The maximum transition stays one limit on the whole
design, so clock pins are held to 110 ps by the same constraint and the
sign-off checks them. The sign-off configuration of B0 includes a limits file
generated from the locked A0 limits, which restates every A0 limit and
changes only the hold uncertainty of every clock and mode and
``max_slew_ns``. Both generated files are held equal to a fresh generation
by the sign-off's rebuilt check. The B0 configuration freezes logic, clock
tree, ports, pins, pin order and outline against A0's final database and
bounds the change at 4% of A0's instances. The hold-buffer share and the
unmoved registers and macros are the project's own check.

7 Equivalence
=============

The B0 netlist is proved equal to the unchanged RTL with the scan enable
held at 0, exactly as A0's, by a chain of three proofs of the equivalence
tool (``make b0-equiv-chain``): the RTL against A0's placed netlist, the
placed netlist against A0's final netlist (clock tree, clock-gate copies
and repairs), and A0's final netlist against B0's (the ECO's buffers).
Each link passes only on EQUIVALENT. The single proof of B0's netlist
against the RTL (``make b0-equiv``) ends inconclusive, because the copied
clock gates leave the registers unpaired; the chain stands in for it.
``make b0-equiv-chain-bad`` changes one gate of B0's netlist and passes
only if the last link then finds a difference. The sign-off's equiv and
rtl checks run on B0 as well. Equivalence does not see the scan chains, so the scan shift
simulation through every chain and the four-state reset simulation run on
B0's netlist too.
