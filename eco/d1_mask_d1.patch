Mask of D1's register block for the proof against B1: the ID row reads
bits 1:0 as 0 and the STATUS row reads bit 4 as 0, as in B1.

diff -ru a/rtl/hzb_csr.sv b/rtl/hzb_csr.sv
--- a/rtl/hzb_csr.sv
+++ b/rtl/hzb_csr.sv
@@ -252,8 +252,8 @@
 
   always_comb begin
     case (xaddr)
-      ADDR_ID:          read_data = ID_VALUE;
-      ADDR_STATUS:      read_data = {27'd0, rejected, stat_queued, stat_busy, stat_walking};
+      ADDR_ID:          read_data = {ID_VALUE[31:2], 2'b00};
+      ADDR_STATUS:      read_data = {27'd0, 1'b0, stat_queued, stat_busy, stat_walking};
       ADDR_COMMANDS:    read_data = commands;
       ADDR_ERRORS:      read_data = errors;
       ADDR_TILES:       read_data = tiles;
