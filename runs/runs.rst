.. ----------------------------------------------------------------
.. runs.rst  Table of layout runs
.. ----------------------------------------------------------------

==============
Ymir-HZB runs
==============

Every figure is at SS (0.63 V, 100 C) with 5% OCV unless marked, and every
figure that involves a macro rests on its typical-only view with a 10%
derate, so it is an estimate. Slack is in ps. WNS and hold are the
sign-off's slack for every run that reached the sign-off's slack check,
and otherwise the layout tool's own timing at the last stage reached. Area
is the cell area without taps, fill and macros. Each run has its record in
this folder.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 8 9 9 9 8 9 9

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Cells
     - Util.
   * - 1
     - ``fdf530f``
     - synthesis
     - -59 (est.)
     - --
     - --
     - --
     - --
     - 62,570
     - --
   * - 2
     - ``fdf530f``
     - placement
     - -141.3
     - -1,078
     - --
     - --
     - --
     - --
     - 48%
   * - 3
     - ``dffe587``
     - placement
     - -24.4
     - -373.5
     - --
     - --
     - --
     - 74,741
     - 49.9%
   * - 3
     - ``dffe587``
     - detailed route, fill
     - +50.3
     - 0
     - +8.3
     - 0
     - 2,288
     - 83,422
     - 52.9%
   * - 4
     - ``3da6fcc``
     - detailed route, fill, whole sign-off
     - +39.7
     - 0
     - +9.3
     - 10
     - 0
     - 74,332 placed
     - 46.3%
   * - 5
     - ``2b6e2ab``
     - detailed route, fill, whole sign-off
     - +61.1
     - 0
     - +8.8
     - 0
     - 0
     - 74,079 placed
     - 46.2%
   * - 6 (B0)
     - ``29cabab``
     - ECO on run 5, reroute, fill
     - +61.1
     - 0
     - +3.8 (10 ps)
     - --
     - 0
     - 25 cells added
     - 46.2%
   * - 7
     - ``a64d414``
     - detailed route, fill, whole sign-off
     - +64.2
     - 0
     - +8.7
     - 0
     - 0
     - 79,891 placed
     - 46.2%
   * - 8 (B0)
     - ``31ed27d``
     - ECO on run 7, reroute, fill, whole sign-off
     - +64.4
     - 0
     - +3.7 (10 ps)
     - --
     - 0
     - 414 cells added
     - 46.2%
   * - 9
     - ``ded82c8``
     - release sign-off of A0 (same layout as run 7)
     - +64.2
     - 0
     - +8.7
     - 0
     - 0
     - 79,891 placed
     - 46.2%
   * - 10 (B0)
     - ``44e2b68``
     - release sign-off of B0 (same layout as run 8)
     - +64.4
     - 0
     - +3.7 (10 ps)
     - --
     - 0
     - 414 cells added
     - 46.2%
   * - 11 (trial)
     - ``8836437`` and a 0.16 um trunk rule
     - detailed route, fill, sign-off clocks, slack, electrical
     - +34.2
     - 0
     - +8.8
     - 0
     - 0
     - --
     - --
   * - 12 (B0 trial)
     - ``b02c0d0`` and the stage's repairs
     - B0 stage at 20 ps hold and 82 ps setup uncertainty, reroute
     - +7.7
     - 0
     - +2.1 (20 ps)
     - --
     - 0
     - 824 cells added
     - --
   * - 13 (fast trial)
     - ``7b50940``, A0's RTL at 0.8 ns
     - detailed route, fill
     - +28.8
     - 0
     - +7.1 (10 ps)
     - --
     - 0
     - 87,116 with taps
     - --
   * - 14 (fast)
     - ``d5922aa``
     - detailed route, fill, sign-off clocks, slack, electrical
     - +14.4
     - 0
     - +5.9 (10 ps)
     - 0
     - 0
     - 89,094 with taps
     - 48.1%
   * - 15 (fast trial)
     - ``d5922aa`` and a 0.16 um trunk rule
     - detailed route, fill, sign-off clocks, slack, electrical
     - +16.2
     - 0
     - +6.6 (10 ps)
     - 0
     - 0
     - --
     - --
   * - 16 (fast)
     - ``691c5a3``, run 14's layout
     - whole sign-off, recorded
     - +14.4
     - 0
     - +5.9 (10 ps)
     - 0
     - 0
     - 90,221 placed
     - 48.1%
   * - 17
     - ``7b50940``
     - release 1.1 sign-off of A0 (same layout as run 7)
     - +64.2
     - 0
     - +8.7
     - 0
     - 0
     - 79,891 placed
     - 46.2%
   * - 18 (B0)
     - ``0e1be4f``
     - release 1.1 sign-off of B0 (same layout as run 8)
     - +64.4
     - 0
     - +3.7 (10 ps)
     - --
     - 0
     - 414 cells added
     - 46.2%
   * - 19 (fast)
     - ``2c47f82``
     - release 1.1 sign-off of the fast grade (same layout as run 14)
     - +14.4
     - 0
     - +5.9 (10 ps)
     - 0
     - 0
     - 90,221 placed
     - 48.1%
   * - 20 (fast)
     - ``70836b3``, run 14's layout
     - sign-off power check and its breakdown
     - --
     - --
     - --
     - --
     - --
     - 90,221 placed
     - 48.1%
   * - 21 (fast)
     - ``8cbd288``
     - whole sign-off with gated macros, failed on one slew
     - +40.3
     - 0
     - +6.5 (10 ps)
     - 0
     - 0
     - 91,278 placed
     - 48.3%
   * - 22 (fast)
     - ``ef5dc13``
     - whole sign-off with the slew repair, recorded
     - +40.3
     - 0
     - +6.5 (10 ps)
     - 0
     - 0
     - 91,279 placed
     - 48.3%
   * - 23 (fast)
     - ``e91c890``, clean clone
     - release 1.2 sign-off of the fast grade (same layout as run 22)
     - +40.3
     - 0
     - +6.5 (10 ps)
     - 0
     - 0
     - 91,279 placed
     - 48.3%
   * - 24 (B1)
     - ``8625df6`` with the patched RTL synthesized at 888.8 ps
     - cone copy, placement and routing on B0's layout; repair stopped
     - -203.1
     - --
     - +4.8 (10 ps)
     - 0
     - 0
     - 226 copied, 33 removed
     - --
   * - 25 (B1)
     - as run 24, synthesized at 500 ps
     - cone copy, repair, fill; sign-off frozen failed (two cells of B0 moved)
     - +48.4
     - 0
     - +4.8 (10 ps)
     - 0
     - 0
     - 240 copied, 33 removed
     - --
   * - 26 (B1)
     - ``8625df6``, rebuilt unchanged at ``140c343``
     - cone copy, repair with B0's cells locked, fill, the B1 layout
     - +30.8
     - 0
     - +4.8 (10 ps)
     - 0
     - 0
     - 312 added, 33 removed
     - 48.7%
   * - 27 (B1)
     - ``71d3027``, run 26's layout
     - whole sign-off of B1, recorded
     - +39.1
     - 0
     - +3.7 (10 ps)
     - 0
     - 0
     - 80,584 placed
     - 48.7%
   * - 28 (release)
     - ``5c173d2``, clean clone
     - rebuild of A0, B0, B1; B1's release sign-off failed (no bench copy)
     - +39.1
     - 0
     - +3.7 (10 ps)
     - 0
     - 0
     - 80,584 placed (B1)
     - 48.7%
   * - 29 (B1)
     - ``a108ce4``, clean clone
     - release 1.3 sign-off of B1 (same layout as run 26)
     - +39.1
     - 0
     - +3.7 (10 ps)
     - 0
     - 0
     - 80,584 placed
     - 48.7%
   * - 29 (A0)
     - ``a108ce4``, clean clone
     - release 1.3 sign-off of A0 (same layout as run 7)
     - +64.2
     - 0
     - +8.7
     - 0
     - 0
     - 79,891 placed
     - 46.2%
   * - 29 (B0)
     - ``a108ce4``, clean clone
     - release 1.3 sign-off of B0 (same layout as run 8)
     - +64.4
     - 0
     - +3.7 (10 ps)
     - 0
     - 0
     - 414 cells added
     - 46.2%
   * - 30 (D0)
     - ``70737f4``
     - detailed route, fill; whole sign-off failed (tie nets named as their cells)
     - +46.4
     - 0
     - +6.1 (10 ps)
     - 0
     - 0
     - 80,500 placed
     - 60.9%
   * - 31 (D0)
     - ``d49cca4``
     - whole sign-off of D0, recorded
     - +59.7
     - 0
     - +7.1 (10 ps)
     - 0
     - 0
     - 80,474 placed
     - 60.9%
   * - 32 (B1)
     - ``27982b4``, clean clone
     - release 1.4 sign-off of B1 (same layout as run 26)
     - +39.1
     - 0
     - +3.7 (10 ps)
     - 0
     - 0
     - 80,584 placed
     - 48.7%
   * - 32 (fast)
     - ``27982b4``, clean clone
     - release 1.4 sign-off of the fast grade (same layout as run 22)
     - +40.3
     - 0
     - +6.5 (10 ps)
     - 0
     - 0
     - 91,279 placed
     - 48.3%
   * - 32 (A0)
     - ``27982b4``, clean clone
     - release 1.4 sign-off of A0 (same layout as run 7)
     - +64.2
     - 0
     - +8.7
     - 0
     - 0
     - 79,891 placed
     - 46.2%
   * - 32 (B0)
     - ``27982b4``, clean clone
     - release 1.4 sign-off of B0 (same layout as run 8)
     - +64.4
     - 0
     - +3.7 (10 ps)
     - 0
     - 0
     - 414 cells added
     - 46.2%
   * - 32 (D0)
     - ``27982b4``, clean clone
     - release 1.4 sign-off of D0 (same layout as run 31)
     - +59.7
     - 0
     - +7.1 (10 ps)
     - 0
     - 0
     - 80,474 placed
     - 60.9%
   * - 33 (D1)
     - ``d58ffd4``
     - ECO on D0's final layout; frozen, equivalence, slack and electrical
       only: equivalence failed on ``u_csr.xrdata[4]``
     - +48.4 (layout)
     - 0
     - +7.1 (layout)
     - --
     - 0
     - 0 cells added, 18 spares taken
     - 60.9%
   * - 34 (D1)
     - ``e83acfd``
     - sign-off, failed on the goal ``nets_rerouted`` (32 against 31)
     - +59.7
     - 0
     - +7.1 (10 ps)
     - --
     - 0
     - 0 cells added, 18 spares taken
     - 60.9%
   * - 35 (D1)
     - ``d588791``
     - sign-off, SIGNOFF PASS (30 checks)
     - +59.7
     - 0
     - +7.1 (10 ps)
     - --
     - 0
     - 0 cells added, 18 spares taken
     - 60.9%
   * - 36 (A0)
     - ``8f0ddc2``, clean clone
     - release 1.5 sign-off of A0 (same layout as run 7)
     - +64.2
     - 0
     - +8.7
     - 0
     - 0
     - 79,891 placed
     - 46.2%
   * - 36 (B1)
     - ``8f0ddc2``, clean clone
     - release 1.5 sign-off of B1 (same layout as run 26)
     - +39.1
     - 0
     - +3.7 (10 ps)
     - 0
     - 0
     - 80,584 placed
     - 48.7%
   * - 36 (B0)
     - ``8f0ddc2``, clean clone
     - release 1.5 sign-off of B0 (same layout as run 8)
     - +64.4
     - 0
     - +3.7 (10 ps)
     - 0
     - 0
     - 414 cells added
     - 46.2%
   * - 36 (D0)
     - ``8f0ddc2``, clean clone
     - release 1.5 sign-off of D0 (same layout as run 31)
     - +59.7
     - 0
     - +7.1 (10 ps)
     - 0
     - 0
     - 80,474 placed
     - 60.9%
   * - 36 (fast)
     - ``8f0ddc2``, clean clone
     - release 1.5 sign-off of the fast grade (same layout as run 22)
     - +40.3
     - 0
     - +6.5 (10 ps)
     - 0
     - 0
     - 91,279 placed
     - 48.3%
   * - 36 (D1)
     - ``8f0ddc2``, clean clone
     - release 1.5 sign-off of D1 (same layout as runs 34 and 35)
     - +59.7
     - 0
     - +7.1 (10 ps)
     - --
     - 0
     - 0 cells added, 18 spares taken
     - 60.9%
   * - 37
     - ``6fc13b3``
     - final layouts of all six levels (same as run 36), SLVT share 0.74% to 0.97%
     - --
     - --
     - --
     - --
     - --
     - 79,891 to 91,279
     - --
