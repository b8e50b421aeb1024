diff -ru -x __pycache__ a/tb/hzb_tb_pkg.sv b/tb/hzb_tb_pkg.sv
--- a/tb/hzb_tb_pkg.sv
+++ b/tb/hzb_tb_pkg.sv
@@ -501,6 +501,7 @@
     int unsigned clear_tiles;
     int unsigned plane_tiles;
     int unsigned raw_tiles;
+    int unsigned rejected;
   } counters_t;
 
   localparam string COUNTER_NAME [6] = '{
@@ -522,6 +523,8 @@
     counts.commands++;
     if (c.status[6:4] != 0)
       counts.failed++;
+    if (c.status[6])
+      counts.rejected++;
     counts.tiles       += c.tiles;
     counts.clear_tiles += c.clear_tiles;
     counts.plane_tiles += c.plane_tiles;
@@ -551,6 +554,11 @@
     return -1;
   endfunction
 
+  // STATUS of the idle block, whose bit 4 holds the rejection flag
+  function automatic logic [31:0] idle_status(counters_t counts);
+    return counts.rejected != 0 ? 32'h0000_0010 : 32'h0000_0000;
+  endfunction
+
   // model's register values against the walk
   function automatic void check_case_counters();
     counters_t counts;
@@ -568,6 +576,9 @@
         if (param.exists(key) && param[key] != counter_value(counts, which))
           fail($sformatf("case %s is %0d, the bench counts %0d", key, param[key], counter_value(counts, which)));
       end
+      key = {"reg_", group_name[g], "_STATUS"};
+      if (param.exists(key) && param[key] != idle_status(counts))
+        fail($sformatf("case %s is %h, the bench expects %h", key, param[key], idle_status(counts)));
     end
   endfunction
 
diff -ru -x __pycache__ a/tb/ymir_hzb_tb.sv b/tb/ymir_hzb_tb.sv
--- a/tb/ymir_hzb_tb.sv
+++ b/tb/ymir_hzb_tb.sv
@@ -21,9 +21,11 @@
   localparam int          REG_ID      = 'h000;
   localparam int          REG_STATUS  = 'h004;
   localparam int          REG_COUNTER = 'h008;
+  localparam int          REG_ERRORS  = 'h00C;
   localparam int          REG_SCRATCH = 'h020;
   localparam int          REG_CONTROL = 'h024;
-  localparam logic [31:0] ID_VALUE    = 32'h485A_4201;
+  localparam logic [31:0] ID_VALUE    = 32'h485A_4202;
+  localparam logic [31:0] FLAG        = 32'h0000_0010;
 
   // ================================================================
   // Clocks and resets
@@ -61,8 +63,14 @@
     end
   end
 
-  always @(posedge core_clk)
+  realtime core_edge      = 0.0;
+  realtime core_edge_last = 0.0;
+
+  always @(posedge core_clk) begin
     core_cycle++;
+    core_edge_last = core_edge;
+    core_edge      = $realtime;
+  end
 
   // ================================================================
   // Design and models
@@ -224,6 +232,9 @@
   bit          ring_stopped   = 0;
   logic [31:0] scratch_values [$];
 
+  // rejected completions after this time set STATUS bit 4
+  realtime     flag_from      = 0.0;
+
   task automatic finish_run();
     $display("run %s: %0d core cycles, %0d completions, %0d writes, %0d depth reads, %0d fills, %0d ring packets checked, %0d notes",
              test_name, core_cycle, statuses_checked, writes_checked, reads_checked, fills_checked,
@@ -436,7 +447,7 @@
 
   task automatic check_registers(input counters_t expected, input string when);
     reg_expect(REG_ID, {"ID ", when}, ID_VALUE);
-    reg_expect(REG_STATUS, {"STATUS ", when}, 32'd0);
+    reg_expect(REG_STATUS, {"STATUS ", when}, idle_status(expected));
     for (int which = 0; which < 6; which++)
       reg_expect(REG_COUNTER + 4 * which, {COUNTER_NAME[which], " ", when}, counter_value(expected, which));
     reg_expect(REG_CONTROL, {"CONTROL ", when}, 32'd0);
@@ -444,10 +455,14 @@
       reg_expect(REG_SCRATCH, {"SCRATCH ", when}, scratch_values[0]);
   endtask
 
-  // STATUS read between start and finish
+  // STATUS read between start and finish. A rejection sets bit 4 three
+  // cycles after its acceptance, so one taken four cycles before the
+  // request must show and one taken after the response must not.
   function automatic void check_status(logic [31:0] value, realtime start, realtime finish);
-    bit busy = 0;
-    bit idle = 1;
+    bit busy      = 0;
+    bit idle      = 1;
+    bit flag_must = 0;
+    bit flag_may  = 0;
     foreach (cmds[i]) begin
       if (cmds[i].accept_cycle == 0 || cmds[i].epoch != core_epoch)
         continue;
@@ -455,13 +470,23 @@
         busy = 1;
       if (cmds[i].accept_time <= finish && (cmds[i].state == CMD_ACCEPTED || cmds[i].done_time >= start))
         idle = 0;
+      if (cmds[i].state == CMD_DONE && cmds[i].status[6] && cmds[i].done_time > flag_from) begin
+        if (cmds[i].done_time + 4 * period_ns < start)
+          flag_must = 1;
+        if (cmds[i].done_time < finish)
+          flag_may = 1;
+      end
     end
-    if (value[31:4] != 0 || value[3:2] > 2 || value[1] != (value[3:2] != 0) || (value[0] && !value[1]))
+    if (value[31:5] != 0 || value[3:2] > 2 || value[1] != (value[3:2] != 0) || (value[0] && !value[1]))
       fail($sformatf("STATUS reads %h, which no state gives", value));
     else if (busy && !value[1])
       fail($sformatf("STATUS reads %h while a command is outstanding", value));
-    else if (idle && value != 0)
+    else if (idle && value[3:0] != 0)
       fail($sformatf("STATUS reads %h with no command outstanding", value));
+    else if (value[4] && !flag_may)
+      fail($sformatf("STATUS reads %h with no rejected completion taken since the last clear", value));
+    else if (!value[4] && flag_must)
+      fail($sformatf("STATUS reads %h after a rejected completion was taken", value));
   endfunction
 
   // An access of the ring traffic, judged against the core resets.
@@ -762,7 +787,8 @@
 
     // counter clear
     reg_write(REG_CONTROL, "CONTROL", 32'd1);
-    cleared = $realtime;
+    cleared   = $realtime;
+    flag_from = cleared;
     for (int which = 0; which < 6; which++)
       reg_expect(REG_COUNTER + 4 * which, {COUNTER_NAME[which], " after the clear"}, 0);
     reg_expect(REG_CONTROL, "CONTROL after the clear", 0);
@@ -778,8 +804,8 @@
       fail("commands completed after the clear differ from the case's group");
     check_registers(counters_since(cleared), "after the clear and the later commands");
 
-    // the rest, counted on top
-    for (int i = later + more; i < cmds.size(); i++)
+    // the rest, counted on top, up to the flag groups
+    for (int i = later + more; i < flag_first(); i++)
       rop_send.push_back(i);
     wait_idle();
     check_registers(counters_since(cleared), "at the end");
@@ -1042,6 +1068,425 @@
   endtask
 
   // ================================================================
+  // Rejection flag
+  // ================================================================
+
+  // first command of the flag groups
+  function automatic int flag_first();
+    int first = cmds.size();
+    foreach (group_name[g])
+      if (group_name[g].len() > 5 && group_name[g].substr(0, 4) == "flag_" && group_first[g] < first)
+        first = group_first[g];
+    return first;
+  endfunction
+
+  function automatic void flag_group(input string name, input int size, output int first);
+    int count;
+    group_range(name, -1, 0, first, count);
+    if (first < 0 || count != size || first + count > cmds.size()) begin
+      fail($sformatf("the case needs group %s of %0d commands", name, size));
+      first = -1;
+    end
+  endfunction
+
+  task automatic clear_counters(input string when);
+    reg_write(REG_CONTROL, {"CONTROL ", when}, 32'd1);
+    flag_from = $realtime;
+  endtask
+
+  task automatic expect_flag(input logic [31:0] status, input int unsigned failed, input string when);
+    reg_expect(REG_STATUS, {"STATUS ", when}, status);
+    reg_expect(REG_ERRORS, {"ERRORS ", when}, failed);
+  endtask
+
+  // STATUS with a command outstanding
+  task automatic expect_busy_flag(input bit flag, input string when);
+    bit          good;
+    logic [31:0] value;
+    realtime     start;
+    realtime     finish;
+    reg_read(REG_STATUS, {"STATUS ", when}, good, value, start, finish);
+    if (!good)
+      return;
+    check_status(value, start, finish);
+    if (value[4] !== flag || !value[1])
+      fail($sformatf("STATUS reads %h %s, expected bit 1 set and bit 4 %b", value, when, flag));
+  endtask
+
+  // oldest completion on offer and held off
+  task automatic wait_held(input int index);
+    while (!(rop_accepted.size() > 0 && rop_accepted[0] == index && rop_done_stalled >= 2)) begin
+      @(posedge core_clk);
+      stall_check();
+    end
+  endtask
+
+  // command through its reads, writes and responses
+  task automatic wait_inside(input int index);
+    while (cmds[index].state != CMD_DONE && (cmds[index].state != CMD_ACCEPTED || cmds[index].reads_left != 0
+           || cmds[index].fills_left != 0 || cmds[index].writes_left != 0 || cmds[index].b_left != 0)) begin
+      @(posedge core_clk);
+      stall_check();
+    end
+    repeat (64)
+      @(posedge core_clk);
+  endtask
+
+  // One-cycle ready pulse. The gap is the cycles from the acceptance to
+  // the next offer, -1 for none.
+  task automatic ready_pulse(output int gap);
+    @(posedge core_clk);
+    #(0.05);
+    done_hold = 0;
+    @(posedge core_clk);
+    #(0.05);
+    done_hold = 1;
+    gap = -1;
+    for (int cycle = 1; cycle <= 64 && gap < 0; cycle++) begin
+      @(posedge core_clk);
+      #(0.05);
+      if (rop_done_valid)
+        gap = cycle;
+    end
+  endtask
+
+  // write error taken, rejection behind it held off
+  task automatic flag_hold();
+    int first;
+    int gap;
+    flag_group("flag_hold", 2, first);
+    if (first < 0)
+      return;
+    clear_counters("before flag_hold");
+    done_hold = 1;
+    rop_send.push_back(first);
+    rop_send.push_back(first + 1);
+    wait_held(first);
+    wait_inside(first + 1);
+    ready_pulse(gap);
+    $display("flag_hold: rejection of command %0d offered %0d cycles after the write error's acceptance",
+             first + 1, gap);
+    wait_held(first + 1);
+    expect_busy_flag(0, "while a rejected completion is held off");
+    reg_expect(REG_ERRORS, "ERRORS while a rejected completion is held off", 1);
+    if (cmds[first + 1].state == CMD_DONE)
+      fail("the held rejected completion was taken");
+    done_hold = 0;
+    wait_command(first + 1);
+    repeat (4)
+      @(posedge core_clk);
+    expect_flag(FLAG, 2, "after the held rejection was taken");
+  endtask
+
+  // rejection taken, read error behind it held off
+  task automatic flag_after();
+    int first;
+    int gap;
+    flag_group("flag_after", 2, first);
+    if (first < 0)
+      return;
+    clear_counters("before flag_after");
+    done_hold = 1;
+    rop_send.push_back(first);
+    rop_send.push_back(first + 1);
+    wait_held(first);
+    wait_inside(first + 1);
+    ready_pulse(gap);
+    $display("flag_after: read error of command %0d offered %0d cycles after the rejection's acceptance",
+             first + 1, gap);
+    wait_held(first + 1);
+    expect_busy_flag(1, "while a read error waits behind a taken rejection");
+    reg_expect(REG_ERRORS, "ERRORS while a read error waits behind a taken rejection", 1);
+    done_hold = 0;
+    wait_command(first + 1);
+    repeat (4)
+      @(posedge core_clk);
+    expect_flag(FLAG, 2, "after the read error was taken");
+  endtask
+
+  // read and write errors alone, back to back
+  task automatic flag_alone();
+    int first;
+    flag_group("flag_alone", 3, first);
+    if (first < 0)
+      return;
+    clear_counters("before flag_alone");
+    done_hold = 1;
+    for (int i = first; i < first + 3; i++)
+      rop_send.push_back(i);
+    wait_held(first);
+    wait_inside(first + 1);
+    expect_busy_flag(0, "while a read error is held off");
+    done_hold = 0;
+    wait_command(first + 2);
+    repeat (4)
+      @(posedge core_clk);
+    expect_flag(0, 3, "after read and write errors alone");
+  endtask
+
+  // CONTROL writes and writes to read-only registers
+  task automatic flag_control();
+    int first;
+    flag_group("flag_control", 2, first);
+    if (first < 0)
+      return;
+    clear_counters("before flag_control");
+    rop_send.push_back(first);
+    wait_command(first);
+    repeat (4)
+      @(posedge core_clk);
+    expect_flag(FLAG, 1, "after a rejection");
+    reg_write(REG_CONTROL, "CONTROL", 32'hFFFF_FFFE);
+    expect_flag(FLAG, 1, "after a CONTROL write of FFFFFFFE");
+    reg_write(REG_CONTROL, "CONTROL", 32'h0000_0000);
+    reg_write(REG_STATUS, "STATUS", 32'h0000_0000);
+    reg_write(REG_ERRORS, "ERRORS", 32'h0000_0000);
+    expect_flag(FLAG, 1, "after writes of 0 to CONTROL, STATUS and ERRORS");
+    clear_counters("of 1");
+    expect_flag(0, 0, "after a CONTROL write of 1");
+    reg_expect(REG_COUNTER, "COMMANDS after a CONTROL write of 1", 0);
+
+    rop_send.push_back(first + 1);
+    wait_command(first + 1);
+    repeat (4)
+      @(posedge core_clk);
+    expect_flag(FLAG, 1, "after a second rejection");
+    reg_write(REG_CONTROL, "CONTROL", 32'hFFFF_FFFF);
+    flag_from = $realtime;
+    expect_flag(0, 0, "after a CONTROL write of FFFFFFFF");
+  endtask
+
+  // ring reset
+  task automatic flag_ring();
+    int first;
+    flag_group("flag_ring", 1, first);
+    if (first < 0)
+      return;
+    clear_counters("before flag_ring");
+    rop_send.push_back(first);
+    wait_command(first);
+    repeat (4)
+      @(posedge core_clk);
+    reg_expect(REG_STATUS, "STATUS before a ring reset", FLAG);
+    ring_reset();
+    reg_expect(REG_STATUS, "STATUS in the first cycle after a ring reset", FLAG);
+    reg_expect(REG_ERRORS, "ERRORS after a ring reset", 1);
+  endtask
+
+  // Core reset with STATUS read as early as the ring may ask: the header
+  // is driven at the last ring edge before core_rst_n rises and taken at
+  // the first after. A read that meets the reset in the crossing is
+  // answered ERROR and sent again at once.
+  task automatic reset_and_read(input bit with_ring, input string when);
+    bit          got;
+    bit          err;
+    logic [31:0] value;
+    realtime     start;
+    realtime     finish;
+    realtime     rise;
+    int          tries = 0;
+    fork
+      core_reset(-1, with_ring, RESET_MIN);
+      begin
+        wait (core_rst_n === 1'b0);
+        rise = $realtime + RESET_MIN;
+        do
+          @(posedge ring_clk);
+        while ($realtime + 2 * RING_PERIOD <= rise + 0.05);
+        #(0.1);
+        do begin
+          reg_access(0, REG_STATUS, 0, got, err, value, start, finish);
+          tries++;
+          if (!got || (err && core_reset_overlap(start, finish) == 0))
+            break;
+        end while (err && tries < 8);
+      end
+    join
+    if (!got)
+      fail($sformatf("no response to the read of STATUS %s", when));
+    else if (err && tries < 8)
+      fail($sformatf("ERROR response to the read of STATUS %s, clear of the core reset", when));
+    else if (err)
+      fail($sformatf("every read of STATUS %s answered ERROR", when));
+    else if (value !== 32'd0)
+      fail($sformatf("STATUS reads %h %s, expected 0", value, when));
+    else
+      $display("STATUS %s: request taken %0.3f ns after core_rst_n rose, read %h in try %0d",
+               when, start - core_rise[$], value, tries);
+  endtask
+
+  // Core resets after a counted rejection, at a held one, a cycle after
+  // one is taken, and together with a ring reset
+  task automatic flag_core();
+    int first;
+    flag_group("flag_core", 4, first);
+    if (first < 0)
+      return;
+    clear_counters("before flag_core");
+    rop_send.push_back(first);
+    wait_command(first);
+    repeat (4)
+      @(posedge core_clk);
+    reg_expect(REG_STATUS, "STATUS before a core reset", FLAG);
+    reset_and_read(0, "in the first cycle after a core reset");
+    reg_expect(REG_ERRORS, "ERRORS after a core reset", 0);
+
+    done_hold = 1;
+    rop_send.push_back(first + 1);
+    wait_held(first + 1);
+    reset_and_read(0, "after a core reset that met a held rejection");
+
+    rop_send.push_back(first + 2);
+    wait_command(first + 2);
+    reset_and_read(0, "after a core reset a cycle behind a rejection");
+    reg_expect(REG_ERRORS, "ERRORS after a core reset a cycle behind a rejection", 0);
+
+    rop_send.push_back(first + 3);
+    wait_command(first + 3);
+    repeat (4)
+      @(posedge core_clk);
+    reg_expect(REG_STATUS, "STATUS before both resets", FLAG);
+    reset_and_read(1, "in the first cycle after both resets");
+    flag_from = $realtime;
+  endtask
+
+  // every kind of completion under random ready
+  task automatic flag_stream();
+    int        first;
+    counters_t zero = '{default: 0};
+    flag_group("flag_stream", 10, first);
+    if (first < 0)
+      return;
+    clear_counters("before flag_stream");
+    done_random   = 1;
+    timing_checks = 0;
+    for (int i = first; i < first + 10; i++)
+      rop_send.push_back(i);
+    watch_registers(first, 10, counters_of(first, 10), zero);
+    wait_idle();
+    done_random   = 0;
+    timing_checks = 1;
+    if (!same_counters(counters_since(flag_from), counters_of(first, 10)))
+      fail("commands completed in flag_stream differ from the case's group");
+    check_registers(counters_since(flag_from), "after flag_stream");
+  endtask
+
+  // A held rejection is taken in one core cycle of a window around a
+  // clearing CONTROL write, one command a trial. Each write starts on a
+  // ring edge 0.05 to 0.45 core cycles after a core edge, so that the
+  // request crosses on the same core edge in every trial and the clear
+  // keeps its edge. Then the last trial that loses the count is the one
+  // whose count falls on the clear's edge.
+  task automatic flag_sweep();
+    int          first;
+    int          count;
+    int          lowest;
+    int          span;
+    int          index;
+    int          offset;
+    int          last_lost = -1000;
+    int          first_kept = 1000;
+    int          flips = 0;
+    bit          counted [int];
+    bit          got;
+    bit          err;
+    logic [31:0] value;
+    logic [31:0] errors_read;
+    logic [31:0] commands_read;
+    realtime     start;
+    realtime     finish;
+    real         phase;
+    bit          good;
+
+    group_range("flag_sweep", -1, 0, first, count);
+    if (first < 0 || first + count > cmds.size()) begin
+      fail("the case needs group flag_sweep");
+      return;
+    end
+    reg_access(1, REG_CONTROL, 32'd1, got, err, value, start, finish);
+    flag_from = $realtime;
+    span      = $rtoi((finish - start) / period_ns) + 1;
+    lowest    = -6;
+    if (lowest + count - 1 < span + 2) begin
+      fail($sformatf("flag_sweep needs %0d commands to pass the write's %0d cycles", span + 9, span));
+      return;
+    end
+
+    for (int k = lowest; k < lowest + count; k++) begin
+      index     = first + k - lowest;
+      done_hold = 1;
+      rop_send.push_back(index);
+      wait_held(index);
+      do begin
+        @(posedge ring_clk);
+        #(0.1);
+        phase = ($realtime - 0.1 - core_edge) / (core_edge - core_edge_last);
+      end while (phase < 0.05 || phase > 0.45);
+
+      // The header is driven at the next ring edge and taken at the one
+      // after, which the tenth core edge from here follows. Ready is
+      // raised at edge 9 + k, so the completion is taken at edge 10 + k.
+      fork
+        reg_access(1, REG_CONTROL, 32'd1, got, err, value, start, finish);
+        begin
+          repeat (8 + k)
+            @(posedge core_clk);
+          #(0.05);
+          done_hold = 0;
+        end
+      join
+      if (!got || err)
+        fail($sformatf("flag_sweep: CONTROL write of trial %0d answered %s", k, got ? "ERROR" : "nothing"));
+      wait_command(index);
+      offset = $rtoi($floor((cmds[index].done_time - start) / (core_edge - core_edge_last)));
+      if (offset != k)
+        fail($sformatf("flag_sweep: trial %0d took its completion %0d core cycles after the header", k, offset));
+      repeat (4)
+        @(posedge core_clk);
+
+      reg_read(REG_COUNTER, "COMMANDS in flag_sweep", good, commands_read, start, finish);
+      reg_read(REG_ERRORS, "ERRORS in flag_sweep", good, errors_read, start, finish);
+      reg_read(REG_STATUS, "STATUS in flag_sweep", good, value, start, finish);
+      counted[k] = errors_read == 1;
+      if (trace)
+        $display("trace: flag_sweep %0d: COMMANDS %0d ERRORS %0d STATUS %h", k, commands_read, errors_read, value);
+      if (errors_read > 1 || commands_read !== errors_read)
+        fail($sformatf("flag_sweep %0d: COMMANDS %0d and ERRORS %0d after one rejection and a clear",
+                       k, commands_read, errors_read));
+      else if (value !== (counted[k] ? FLAG : 32'd0))
+        fail($sformatf("flag_sweep %0d: STATUS reads %h with ERRORS %0d", k, value, errors_read));
+      if (counted[k] && first_kept == 1000)
+        first_kept = k;
+      if (!counted[k])
+        last_lost = k;
+      if (k > lowest && counted[k] != counted[k - 1])
+        flips++;
+    end
+    done_hold = 0;
+
+    if (flips != 1 || last_lost + 1 != first_kept)
+      fail($sformatf("flag_sweep: lost up to %0d and counted from %0d, with %0d changes; one change is needed",
+                     last_lost, first_kept, flips));
+    else
+      $display("flag_sweep: a rejection taken up to %0d core cycles after the write's header is lost, from %0d on kept",
+               last_lost, first_kept);
+    clear_counters("after flag_sweep");
+  endtask
+
+  task automatic run_flag();
+    flag_hold();
+    flag_after();
+    flag_alone();
+    flag_control();
+    flag_ring();
+    flag_core();
+    flag_stream();
+    flag_sweep();
+    wait_idle();
+    check_registers(counters_since(flag_from), "after the flag groups");
+  endtask
+
+  // ================================================================
   // Checks at the end
   // ================================================================
 
@@ -1150,7 +1595,11 @@
     core_reset_end();
 
     case (test_name)
-      "ring":       run_ring();
+      "ring": begin
+        run_ring();
+        if (flag_first() < cmds.size())
+          run_flag();
+      end
       "reset_core": run_reset_core();
       "reset_ring": run_reset_ring();
       "reset_both": run_reset_both();
