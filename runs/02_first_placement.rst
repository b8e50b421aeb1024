.. ----------------------------------------------------------------
.. 02_first_placement.rst  Failing paths of the first placement
.. ----------------------------------------------------------------

====================================
Run 2: first placement of the RTL
====================================

The first placement of the full RTL (``fdf530f``, ideal clocks) missed the
period on three units.

========= ========== ========= =========
Unit      Failing    TNS (ps)  WNS (ps)
========= ========== ========= =========
u_cache   2          -267.5    -141.3
u_axi     49         -769.3    -36.7
u_fetch   3          -41.6     -22.7
========= ========== ========= =========

The worst paths were::

  -141.3  u_cache.s2_nibble[1] -> u_cache.cls_kind[1]       (9 logic levels)
   -36.7  u_fetch.out_credits[0] -> u_axi.r_queue_data[1][39]
   -22.7  u_fetch.queue_read[2] -> u_fetch.head_two          (13 logic levels)
    -7.6  axi_wready -> u_axi.axi_wdata[1]

The cache path carried the read data of four line banks spread over the
440 um strip into one nibble select in the same cycle as the classification.
The fix selects and registers the nibble beside each bank and classifies in
the next cycle, so the hit latency is 4 cycles (limit 6). The fetch unit's
beat ready and its head decode now come from flops, and each AXI4 ready
input reaches its output register through one gate. These changes are in
``d7350f1``, and run 3 places with a WNS of -24.4 ps.
