diff -ru -x __pycache__ a/tb/hzb_tb_pkg.sv b/tb/hzb_tb_pkg.sv
--- a/tb/hzb_tb_pkg.sv
+++ b/tb/hzb_tb_pkg.sv
@@ -271,6 +271,10 @@
     pyr_end    = c.pyr_base + c.offset[7];
     c.rejected = depth_end > 64'h1_0000_0000 || meta_end > 64'h1_0000_0000
                  || pyr_end > 64'h1_0000_0000;
+
+    // B1: the pyramid may touch what the command reads, not overlap it
+    if ((c.pyr_base < depth_end && c.depth_base < pyr_end) || (c.pyr_base < meta_end && c.meta_base < pyr_end))
+      c.rejected = 1;
   endfunction
 
   // Walks the surface as the block does: tile counts for the counters,
@@ -294,8 +298,20 @@
     end
     for (int b = 0; b < c.blocks; b++) begin
       line_key    = 26'((c.meta_base / 64) + b / 2);
-      line        = mem.exists(line_key) ? mem[line_key] : '0;
       line_failed = read_resp.exists(line_key);
+
+      // A line that the case does not list reads as 0, all tiles clear.
+      // Counting them at once keeps a surface of 16M tiles quick to load.
+      // The test comes before the line is read, since the simulator's
+      // read of an absent key adds it to mem.
+      if (!mem.exists(line_key) && !line_failed) begin
+        tx = c.width - 8 * (b % c.blocks_x);
+        ty = c.height - 8 * (b / c.blocks_x);
+        c.tiles       += (tx < 8 ? tx : 8) * (ty < 8 ? ty : 8);
+        c.clear_tiles += (tx < 8 ? tx : 8) * (ty < 8 ? ty : 8);
+        continue;
+      end
+      line = mem.exists(line_key) ? mem[line_key] : '0;
       for (int m = 0; m < 64; m++) begin
         tx = 8 * (b % c.blocks_x) + {m[4], m[2], m[0]};
         ty = 8 * (b / c.blocks_x) + {m[5], m[3], m[1]};
diff -ru -x __pycache__ a/tb/ymir_hzb_tb.sv b/tb/ymir_hzb_tb.sv
--- a/tb/ymir_hzb_tb.sv
+++ b/tb/ymir_hzb_tb.sv
@@ -634,6 +634,84 @@
     check_registers(counters_since(0.0), "after the run");
   endtask
 
+  // Core resets that cut commands short. Group cutK names the commands
+  // of episode K, sent once all before them are done, each P cutK_gap
+  // cycles after the acceptance of the one before if given, and the
+  // command after them is offered in the first cycle after the reset.
+  // The reset falls P cutK_cycles cycles after the last one's acceptance
+  // or once it has made P cutK_reads depth reads, and every command of
+  // the episode must still be running then. A command too large to walk
+  // is shown running by its first fills and reads.
+  task automatic run_cut();
+    int    g;
+    int    first;
+    int    last;
+    int    post;
+    int    next = 0;
+    string reads;
+    string cycles;
+    string gap;
+
+    for (int k = 0; find_group($sformatf("cut%0d", k)) >= 0; k++) begin
+      g      = find_group($sformatf("cut%0d", k));
+      first  = group_first[g];
+      last   = first + group_count[g] - 1;
+      post   = last + 1;
+      reads  = $sformatf("cut%0d_reads", k);
+      cycles = $sformatf("cut%0d_cycles", k);
+      gap    = $sformatf("cut%0d_gap", k);
+      if (first < next || post >= cmds.size() || !(param.exists(reads) || param.exists(cycles))) begin
+        fail($sformatf("core reset %0d needs a command after it and a time, after every earlier episode", k));
+        return;
+      end
+
+      for (int i = next; i < first; i++)
+        rop_send.push_back(i);
+      wait_idle();
+      for (int i = first; i <= last; i++) begin
+        if (i > first && param.exists(gap)) begin
+          while (cmds[i - 1].state == CMD_WAITING || cmds[i - 1].state == CMD_SENT) begin
+            @(posedge core_clk);
+            stall_check();
+          end
+          repeat (param[gap])
+            @(posedge core_clk);
+        end
+        rop_send.push_back(i);
+      end
+      if (param.exists(reads)) begin
+        while ((cmds[last].state == CMD_WAITING || cmds[last].running())
+               && cmds[last].plane_tiles + cmds[last].raw_tiles - cmds[last].reads_left < param[reads]) begin
+          @(posedge core_clk);
+          stall_check();
+        end
+      end else begin
+        while (cmds[last].state == CMD_WAITING || cmds[last].state == CMD_SENT) begin
+          @(posedge core_clk);
+          stall_check();
+        end
+        repeat (param[cycles])
+          @(posedge core_clk);
+      end
+      for (int i = first; i <= last; i++)
+        if (!cmds[i].running())
+          fail($sformatf("command %0d was no longer running at core reset %0d", i, k));
+      core_reset(post, 0, RESET_MIN);
+
+      wait_command(post);
+      if (cmds[post].state != CMD_DONE)
+        fail($sformatf("command %0d, offered after core reset %0d, did not complete", post, k));
+      wait_idle();
+      check_registers(counters_since(0.0), $sformatf("after core reset %0d", k));
+      next = post + 1;
+    end
+
+    for (int i = next; i < cmds.size(); i++)
+      rop_send.push_back(i);
+    wait_idle();
+    check_registers(counters_since(0.0), "at the end");
+  endtask
+
   task automatic run_ring();
     int        first;
     int        count;
@@ -1077,7 +1155,7 @@
       "reset_ring": run_reset_ring();
       "reset_both": run_reset_both();
       "conflict":   run_conflict();
-      default:      run_plain();
+      default:      if (find_group("cut0") >= 0) run_cut(); else run_plain();
     endcase
 
     final_checks();
