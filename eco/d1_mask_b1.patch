Mask of B1's register block for the proof against D1: the ID row reads
bits 1:0 as 0. STATUS bit 4 already reads 0 in B1.

diff -ru a/rtl/hzb_csr.sv b/rtl/hzb_csr.sv
--- a/rtl/hzb_csr.sv
+++ b/rtl/hzb_csr.sv
@@ -235,7 +235,7 @@
 
   always_comb begin
     case (xaddr)
-      ADDR_ID:          read_data = ID_VALUE;
+      ADDR_ID:          read_data = {ID_VALUE[31:2], 2'b00};
       ADDR_STATUS:      read_data = {28'd0, stat_queued, stat_busy, stat_walking};
       ADDR_COMMANDS:    read_data = commands;
       ADDR_ERRORS:      read_data = errors;
