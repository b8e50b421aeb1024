.. ----------------------------------------------------------------
.. 06_b0_eco.rst  B0 ECO on the run-5 A0 layout
.. ----------------------------------------------------------------

=================================
Run 6: B0 ECO on A0's run 5
=================================

1 Misses at the B0 limits
=========================

The B0 stage (``eco/b0.tcl``, ``make b0``) times A0's routed and filled
layout of run 5 at 10 ps of hold uncertainty and a maximum transition of
110 ps, with parasitics extracted from the layout, in both modes at SS, TT
and FF. Its census found no hold endpoint under zero and twelve slow pins
at SS on four nets, and no clock pin over 110 ps. A0's flow had repaired
transition to 105 ps and kept 5 ps of extra hold margin at FF, so little
was left.

========== ========== ========= ============= ===========
Scene      Setup (ps) Hold (ps) Hold misses   Slow pins
========== ========== ========= ============= ===========
func SS    61.0       26.3      0             12
func TT    189.8      13.8      0             1
func FF    255.0      3.8       0             1
shift SS   5204.4     26.3      0             12
shift TT   5453.1     13.8      0             1
shift FF   5589.3     3.8       0             1
========== ========== ========= ============= ===========

The four nets over 110 ps, by their driver and cause:

=================== ========== ===================================
Net                 Slew (SS)  Driver and cause
=================== ========== ===================================
``net3132``         119.8 ps   repair buffer, weak driver
``net14248``        113.4 ps   gate, long wire
``_007794_``        113.0 ps   register, weak driver
``_015534_``        112.1 ps   register, weak driver
=================== ========== ===================================

The gate estimated 4 changes against 3,190 (4% of A0's 79,750 cells) and a
hold-buffer area of 2.43% against 8%, so the stage went on.

2 Fixes
=======

The fixes aim at 100 ps, so the stage took on the 26 nets over 100 ps at
any corner in one round. The 22 nets driven by a register got a BUFx4
beside the register that takes every load, put in with odb calls because
the repair commands refuse a net with a dont-touch register on either
side. Three nets of gates and repair buffers got a BUFx4 near their loads,
and one repair buffer (``rebuffer10273``) became a BUFx3 where fill gave it
room. No hold or setup repair was needed. 131 fill and decap cells came out
around the new cells and the gaps were filled again, 52 nets were routed
again, and the router's check and the antenna report were empty. The stage
took 56 s at eight threads.

================================= =======
Change (``changes.rpt``)          Count
================================= =======
Cells added (slew buffers)        25
Cells resized                     23
Cells moved                       0
Share of A0's cells changed       0.122%
Hold-buffer share of cell area    2.43%
================================= =======

22 of the 23 resized cells are refill cells that took the name of an A0
filler of another size; the only resized logic cell is ``rebuffer10273``.

3 Result
========

After the reroute the layout was extracted again and timed at the B0
limits. Setup and hold slack are unchanged in every scene and no pin is
over 110 ps. ``make b0-check`` compared 19,501 flip-flops, latches and
macros with A0 and found none moved or resized, with the hold buffers
(3,731 of A0, none of B0) at 320 um2 of 13,162 um2 (2.43%). It failed as
planned on a damaged copy (``make b0-check-bad``). The scan shift through
every chain and the four-state reset simulation pass on the B0 netlist,
and the B0 feed points and pin orders equal A0's committed ones.

The stage was first tried on run 4's layout, where it added three buffers
and resized one inverter (0.014%). Neither run needed the hold repair or
the setup sizing, so those parts of the stage have not been exercised on a
real miss. The whole sign-off of B0 is given in the README.
