diff -ru a/rtl/hzb_cmd.sv b/rtl/hzb_cmd.sv
--- a/rtl/hzb_cmd.sv
+++ b/rtl/hzb_cmd.sv
@@ -262,7 +262,7 @@
   //   7-9   depth and metadata range ends, each in two halves
   //   8-14  OFF(L) accumulation and level L base at step L + 8
   //   15    pyramid end
-  //   16    range checks, then walk or reject
+  //   16    range and overlap checks, then walk or reject
 
   logic        walking;
   logic        prep_busy;
@@ -273,11 +273,13 @@
   logic depth_over;
   logic meta_over;
   logic pyr_over;
+  // Kept as a net, so that netlist proofs can hold the new term at 0
+  (* keep *) logic range_overlap;
   logic range_over;
   logic prep_last;
 
   assign prep_last   = prep_busy & (prep_step == 5'd16);
-  assign range_over  = depth_over | meta_over | pyr_over;
+  assign range_over  = depth_over | meta_over | pyr_over | range_overlap;
   assign prep_walk   = prep_last & ~range_over;
   assign prep_reject = prep_last & range_over;
 
@@ -474,6 +476,16 @@
   assign meta_over  = meta_end[26] & (|meta_end[25:0]);
   assign pyr_over   = pyr_end[26] & (|pyr_end[25:0]);
 
+  // A pyramid that overlaps its own depth or metadata range is rejected.
+  // The ranges are half-open, so ranges that only touch pass. Depth is
+  // compared in pages and metadata in lines, each end with its carry.
+  logic pyr_depth_overlap;
+  logic pyr_meta_overlap;
+
+  assign pyr_depth_overlap = (pyr_base < depth_end) & ({1'b0, depth_base, 6'b000000} < pyr_end);
+  assign pyr_meta_overlap  = ({1'b0, pyr_base, 6'b000000} < meta_end) & ({1'b0, meta_base} < pyr_end);
+  assign range_overlap     = pyr_depth_overlap | pyr_meta_overlap;
+
   for (genvar level = 0; level < 7; level++) begin : g_level
     assign level_base[32*level +: 32] = {level_line[level], 6'b000000};
   end
