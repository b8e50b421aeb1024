diff -ru a/rtl/hzb_csr.sv b/rtl/hzb_csr.sv
--- a/rtl/hzb_csr.sv
+++ b/rtl/hzb_csr.sv
@@ -20,13 +20,14 @@
   input  logic [1:0]    stat_queued,
   input  logic          done_taken,
   input  logic          done_error,
+  input  logic          done_reject,
   input  logic          cnt_tile,
   input  logic          cnt_clear,
   input  logic          cnt_plane,
   input  logic          cnt_raw
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h485A_4201;
+  localparam logic [31:0] ID_VALUE = 32'h485A_4202;
 
   localparam logic [9:0] ADDR_ID          = 10'd0;
   localparam logic [9:0] ADDR_STATUS      = 10'd1;
@@ -221,6 +222,22 @@
   assign plane_tiles = count[4];
   assign raw_tiles   = count[5];
 
+  // ================================================================
+  // Rejection flag
+  // ================================================================
+  // The flag and its delay line are spare flops of the base layout, on
+  // the ungated clock and without reset, so the reset, the clear and the
+  // hold are logic in front of D. Status bit 6 on offer is delayed to
+  // meet its own count on the ERRORS increment, so the flag is set and
+  // cleared in the cycles in which ERRORS counts and clears.
+  logic [2:0]    reject_delay;
+  logic          rejected;
+
+  always_ff @(posedge clk) begin
+    reject_delay <= {reject_delay[1:0], done_reject};
+    rejected     <= ~(rst | count_reset) & (rejected | (count_up[1] & reject_delay[2]));
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       scratch <= 32'd0;
@@ -236,7 +253,7 @@
   always_comb begin
     case (xaddr)
       ADDR_ID:          read_data = ID_VALUE;
-      ADDR_STATUS:      read_data = {28'd0, stat_queued, stat_busy, stat_walking};
+      ADDR_STATUS:      read_data = {27'd0, rejected, stat_queued, stat_busy, stat_walking};
       ADDR_COMMANDS:    read_data = commands;
       ADDR_ERRORS:      read_data = errors;
       ADDR_TILES:       read_data = tiles;
diff -ru a/rtl/ymir_hzb.sv b/rtl/ymir_hzb.sv
--- a/rtl/ymir_hzb.sv
+++ b/rtl/ymir_hzb.sv
@@ -463,6 +463,7 @@
     .stat_queued  (stat_queued),
     .done_taken   (done_taken),
     .done_error   (done_error),
+    .done_reject  (rop_done_status[6]),
     .cnt_tile     (cnt_tile),
     .cnt_clear    (cnt_clear),
     .cnt_plane    (cnt_plane),
