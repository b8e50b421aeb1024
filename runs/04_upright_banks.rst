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
