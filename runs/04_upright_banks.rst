.. ----------------------------------------------------------------
.. 04_upright_banks.rst  Line banks upright and the whole sign-off
.. ----------------------------------------------------------------

==================================================
Run 4: upright line banks and the whole sign-off
==================================================

Run 3 left 2,288 router markers, 2,272 of them at the pins of the four
turned line banks. Each bank pin is a 24 x 24 nm M4 square, the macro's M4
obstruction covers the whole bank, and its 96 nm M4 supply stripes start
48 nm from the pin edge. Turned, the pins face the south edge, where M4 can
only arrive across its own direction. A via from M5 or M3 lands 40 to 46 nm
of M4 on a 24 nm pin and needs a patch for minimum area, so it enters the
obstruction (1,068 shorts, one for each pin) and comes within 24 nm of the
stripes, which need 72 nm. A wrong-way M4 stub broke the router's on-grid
rule instead, and neither pin-access options nor placement offsets changed
the geometry.

The fix stands every fakeram upright, with M4 reaching its pins along its
own direction. The core becomes as tall as a bank, 312 rows (84.2 um), and
9,360 sites wide (505.4 um) for 6:1. Banks spread over their quarters of the
read data overflowed global routing by 7,615 tracks, since only M6 crosses a
full-height bank east to west, so they stand in pairs at the ends of the
strip.

=================== ======================== ========================
Figure              Run 3 (turned banks)     Run 4 (upright banks)
=================== ======================== ========================
Core                486.0 x 81.0 um          505.4 x 84.2 um
Utilization, placed 49.9%                    46.3%
Global overflow     0                        10 gcell edges
Router markers      2,288                    0
Setup, final (flow) +50.3 ps                 +39.7 ps
Hold, final (flow)  +8.3 ps                  +9.3 ps
Tag to bank address +89 ps                   +127 ps
Port registers      -4.1 to +9.3 ps          -6.6 to +7.9 ps
Mean insertion, SS  400 ps                   392 ps
=================== ======================== ========================

The layout of run 4 (commit ``3da6fcc``) was built from a clean tree, and
the whole sign-off command ran on it in both modes. Its results are below.

The whole run (``signoff run signoff/ymir_hzb.toml``, 53 minutes at six
cores) ended::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 11.955 % (at most 3), 75.3 mV at clkbuf_3_3__f_clock_tap_7_out (501.714, 2.97)
        fail drop/VSS: 7.2576 % (at most 3), 45.7 mV at u_cache.u_tag3.g_macro.u_mem (274.051, 22.704)
  ERROR record       runs/signoff.csv has no row for ymir_hzb
  SIGNOFF FAIL ymir_hzb (not signed off): 26 passed; failed: ir, record;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults
  figures: synth_cells=63655 core_area_um2=42578 cell_area_um2=13224 power_mw=82.498
           setup_slack_ns=0.049506 hold_slack_ns=0.009502 timed_endpoints=82842

Every other check passed, among them slack in both modes at SS, TT and FF,
electrical, clocks, crossings, equivalence and the RTL comparison of the
routed netlist, gate-level simulation, coverage, mutants, the router check,
DRC and LVS. The lock check was not applicable because the run was made
from a copy of the tree outside the project's folder; it passes in CI.

The record row was then written by a shorter run
(``--only size,placement,goals,slack --record``), which holds seven of the
main figures; the bench figures are not in it yet. The IR drop is the open
item. The VDD drop peaks at the east end, where no feed point lies beyond
x = 437 um on the 507 um die, and the VSS drop at the tag cluster. Both are
in ``signoff/pending`` and need another pass over the grid and its feeds.
