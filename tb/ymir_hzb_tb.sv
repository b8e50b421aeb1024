// ----------------------------------------------------------------
// ymir_hzb_tb.sv  Self-checking testbench of ymir_hzb
// ----------------------------------------------------------------

`timescale 1ns/1ps

module ymir_hzb_tb;

  import hzb_tb_pkg::*;

  localparam realtime RESET_MIN   = 16.0;
  localparam realtime RESET_LONG  = 400.0;
  localparam realtime START_RESET = 24.3;
  localparam realtime RING_PERIOD = 4.0;
  localparam realtime RING_PHASE  = 1.337;
  localparam int      STALL_LIMIT = 20000;
  localparam int      SLOW_START  = 512;
  localparam int      SLOW_SPAN   = 4000;
  localparam int      PAIR_LINES  = 8;

  localparam int          REG_ID      = 'h000;
  localparam int          REG_STATUS  = 'h004;
  localparam int          REG_COUNTER = 'h008;
  localparam int          REG_SCRATCH = 'h020;
  localparam int          REG_CONTROL = 'h024;
  localparam logic [31:0] ID_VALUE    = 32'h485A_4201;

  // ================================================================
  // Clocks and resets
  // ================================================================

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  period_ns  = 0.8888;

  initial begin
    int  total_ps;
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high     = (total_ps / 2) / 1000.0;
    low      = (total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(low)  core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // the odd phase keeps the two clocks from keeping step
  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  always @(posedge core_clk)
    core_cycle++;

  // ================================================================
  // Design and models
  // ================================================================

  logic         rop_cmd_valid;
  logic         rop_cmd_ready;
  logic [127:0] rop_cmd_desc;
  logic         rop_done_valid;
  logic         rop_done_ready;
  logic [7:0]   rop_done_status;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  ymir_hzb dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .rop_cmd_valid   (rop_cmd_valid),
    .rop_cmd_ready   (rop_cmd_ready),
    .rop_cmd_desc    (rop_cmd_desc),
    .rop_done_valid  (rop_done_valid),
    .rop_done_ready  (rop_done_ready),
    .rop_done_status (rop_done_status),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  hzb_tb_l2 u_l2 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp)
  );

  hzb_tb_axi_check u_axi_check (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp)
  );

  hzb_tb_rop u_rop (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (rop_cmd_valid),
    .cmd_ready   (rop_cmd_ready),
    .cmd_desc    (rop_cmd_desc),
    .done_valid  (rop_done_valid),
    .done_ready  (rop_done_ready),
    .done_status (rop_done_status)
  );

  hzb_tb_ring u_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // ================================================================
  // Run control
  // ================================================================

  int          base_lat_fixed = 0;
  realtime     ring_fall      = -1.0;
  bit          ring_stop      = 0;
  bit          ring_stopped   = 0;
  logic [31:0] scratch_values [$];

  task automatic finish_run();
    $display("run %s: %0d core cycles, %0d completions, %0d writes, %0d depth reads, %0d fills, %0d ring packets checked, %0d notes",
             test_name, core_cycle, statuses_checked, writes_checked, reads_checked, fills_checked,
             ring_accesses, notes);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int running_count();
    int count = 0;
    foreach (cmds[i])
      if (cmds[i].running())
        count++;
    return count + rop_send.size();
  endfunction

  function automatic string progress();
    foreach (cmds[i])
      if (cmds[i].running())
        return $sformatf("command %0d is %s with %0d writes, %0d responses, %0d depth reads and %0d fills to go",
                         i, cmds[i].state.name(), cmds[i].writes_left, cmds[i].b_left,
                         cmds[i].reads_left, cmds[i].fills_left);
    return $sformatf("%0d commands wait to be sent", rop_send.size());
  endfunction

  task automatic stall_check();
    if (core_cycle - last_activity > STALL_LIMIT) begin
      fail($sformatf("no AXI4 or ROP transfer for %0d cycles: %s", STALL_LIMIT, progress()));
      finish_run();
    end
  endtask

  task automatic wait_idle();
    forever begin
      @(posedge core_clk);
      if (running_count() == 0)
        break;
      stall_check();
    end
    repeat (32) @(posedge core_clk);
  endtask

  task automatic wait_command(input int index);
    while (cmds[index].state != CMD_DONE && cmds[index].state != CMD_ABANDONED) begin
      @(posedge core_clk);
      stall_check();
    end
  endtask

  function automatic bit same_counters(counters_t a, counters_t b);
    for (int which = 0; which < 6; which++)
      if (counter_value(a, which) != counter_value(b, which))
        return 0;
    return 1;
  endfunction

  function automatic void group_range(input string name, input int first_default,
                                      input int count_default, output int first, output int count);
    int g = find_group(name);
    first = g >= 0 ? group_first[g] : first_default;
    count = g >= 0 ? group_count[g] : count_default;
  endfunction

  function automatic void restore_knobs();
    lat_fixed = base_lat_fixed;
    aw_hold   = 0;
    w_hold    = 0;
    done_hold = 0;
  endfunction

  function automatic void configure();
    lat_fixed = param.exists("latency") ? int'(param["latency"]) : 0;
    lat_min   = param.exists("latency_min") ? int'(param["latency_min"]) : 20;
    lat_max   = param.exists("latency_max") ? int'(param["latency_max"]) : 100;
    case (test_name)
      "workload": begin
        if (lat_fixed == 0)
          lat_fixed = 480;
      end
      "conflict": begin
        fill_first = 1;
        interleave = 1;
        if (!param.exists("latency_min"))
          lat_min = 10;
        if (!param.exists("latency_max"))
          lat_max = 480;
      end
      "backpressure": begin
        ready_patterns = 1;
        b_delay_max    = 40;
        b_pauses       = 1;
        done_random    = 1;
        timing_checks  = 0;
      end
      "back2back": b_tail_hold = 8;
      default: ;
    endcase
    base_lat_fixed = lat_fixed;
  endfunction

  // ================================================================
  // Resets
  // ================================================================

  // Core reset falling between two edges. The post command waits in the
  // ROP model for the first cycle after.
  task automatic core_reset(input int post, input bit with_ring, input realtime length);
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    if (with_ring) begin
      ring_rst_n = 1'b0;
      ring_fall  = $realtime;
    end
    core_reset_begin();
    restore_knobs();
    scratch_values = '{32'd0};
    if (post >= 0)
      rop_send.push_back(post);
    #(length);
    core_rst_n = 1'b1;
    if (with_ring)
      ring_rst_n = 1'b1;
    core_reset_end();
  endtask

  task automatic ring_reset();
    ring_fall  = $realtime;
    ring_rst_n = 1'b0;
    #(RESET_MIN);
    ring_rst_n = 1'b1;
  endtask

  // ================================================================
  // Register access
  // ================================================================

  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output bit got, output bit err, output logic [31:0] value,
                            output realtime start, output realtime finish);
    ring_transact(request_header(write, address, 0), write ? data : 32'd0, 1'b1,
                  got, err, value, start, finish);
  endtask

  task automatic reg_read(input int address, input string name, output bit good,
                          output logic [31:0] value, output realtime start, output realtime finish);
    bit got;
    bit err;
    reg_access(0, address, 0, got, err, value, start, finish);
    good = got && !err;
    if (!got)
      fail($sformatf("no response to the read of %s", name));
    else if (err)
      fail($sformatf("ERROR response to the read of %s", name));
  endtask

  task automatic reg_expect(input int address, input string name, input logic [31:0] expected);
    bit          good;
    logic [31:0] value;
    realtime     start;
    realtime     finish;
    reg_read(address, name, good, value, start, finish);
    if (good && value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic reg_write(input int address, input string name, input logic [31:0] data);
    bit          got;
    bit          err;
    logic [31:0] value;
    realtime     start;
    realtime     finish;
    reg_access(1, address, data, got, err, value, start, finish);
    if (!got)
      fail($sformatf("no response to the write of %s", name));
    else if (err)
      fail($sformatf("ERROR response to the write of %s", name));
  endtask

  task automatic reg_undefined(input bit write, input int address);
    bit          got;
    bit          err;
    logic [31:0] value;
    realtime     start;
    realtime     finish;
    reg_access(write, address, $urandom, got, err, value, start, finish);
    if (!got)
      fail($sformatf("no response to the %s of undefined address %h", write ? "write" : "read", address));
    else if (!err)
      fail($sformatf("%s of undefined address %h answered without ERROR", write ? "write" : "read", address));
  endtask

  task automatic pass_packet(input bit response);
    bit          got;
    bit          err;
    logic [31:0] value;
    logic [31:0] header;
    realtime     start;
    realtime     finish;
    if (response)
      header = {1'b1, 1'($urandom), 1'($urandom), 17'd0, 10'($urandom), 2'b00};
    else
      header = request_header($urandom_range(1, 0), 4 * $urandom_range(1023, 0), $urandom_range(7, 1));
    ring_transact(header, $urandom, 1'b0, got, err, value, start, finish);
  endtask

  task automatic check_registers(input counters_t expected, input string when);
    reg_expect(REG_ID, {"ID ", when}, ID_VALUE);
    reg_expect(REG_STATUS, {"STATUS ", when}, 32'd0);
    for (int which = 0; which < 6; which++)
      reg_expect(REG_COUNTER + 4 * which, {COUNTER_NAME[which], " ", when}, counter_value(expected, which));
    reg_expect(REG_CONTROL, {"CONTROL ", when}, 32'd0);
    if (scratch_values.size() == 1)
      reg_expect(REG_SCRATCH, {"SCRATCH ", when}, scratch_values[0]);
  endtask

  // STATUS read between start and finish
  function automatic void check_status(logic [31:0] value, realtime start, realtime finish);
    bit busy = 0;
    bit idle = 1;
    foreach (cmds[i]) begin
      if (cmds[i].accept_cycle == 0 || cmds[i].epoch != core_epoch)
        continue;
      if (cmds[i].accept_time < start && (cmds[i].state == CMD_ACCEPTED || cmds[i].done_time > finish))
        busy = 1;
      if (cmds[i].accept_time <= finish && (cmds[i].state == CMD_ACCEPTED || cmds[i].done_time >= start))
        idle = 0;
    end
    if (value[31:4] != 0 || value[3:2] > 2 || value[1] != (value[3:2] != 0) || (value[0] && !value[1]))
      fail($sformatf("STATUS reads %h, which no state gives", value));
    else if (busy && !value[1])
      fail($sformatf("STATUS reads %h while a command is outstanding", value));
    else if (idle && value != 0)
      fail($sformatf("STATUS reads %h with no command outstanding", value));
  endfunction

  // An access of the ring traffic, judged against the core resets.
  task automatic judged_access(input int kind);
    bit          got;
    bit          err;
    bit          write;
    int          address;
    int          verdict;
    logic [31:0] data;
    logic [31:0] value;
    realtime     start;
    realtime     finish;
    realtime     issued;
    bit          known;

    write   = kind == 1;
    address = kind == 0 ? REG_ID : kind <= 2 ? REG_SCRATCH : kind == 3 ? REG_COUNTER : 'h3F0;
    data    = $urandom;
    issued  = $realtime;
    reg_access(write, address, data, got, err, value, start, finish);
    verdict = core_reset_overlap(start, finish);
    if (trace)
      $display("ring %s %h data %h: got %b err %b value %h, %0.3f to %0.3f ns, verdict %0d",
               write ? "write" : "read", address, data, got, err, value, start, finish, verdict);
    if (!got && ring_fall >= issued) begin
      if (write)
        scratch_values.push_back(data);
      return;
    end
    if (!got) begin
      fail($sformatf("no response to the ring access of %h", address));
      return;
    end
    if (kind == 4) begin
      if (!err)
        fail($sformatf("access of undefined address %h answered without ERROR", address));
      return;
    end
    if (err && verdict == 0)
      fail($sformatf("ERROR response to the %s of %h, %0.3f to %0.3f ns, clear of every core reset",
                     write ? "write" : "read", address, start, finish));
    if (!err && verdict == 2)
      fail($sformatf("OK response to the %s of %h, %0.3f to %0.3f ns, during a core reset",
                     write ? "write" : "read", address, start, finish));
    if (err)
      return;
    case (kind)
      0: if (value !== ID_VALUE)
           fail($sformatf("ID reads %h", value));
      1: begin
        if (verdict == 0)
          scratch_values = '{data};
        else
          scratch_values.push_back(data);
      end
      2: begin
        known = 0;
        foreach (scratch_values[i])
          if (scratch_values[i] === value)
            known = 1;
        if (!known)
          fail($sformatf("SCRATCH reads %h, which was never written since the last core reset", value));
        else if (verdict == 0)
          scratch_values = '{value};
      end
      default: ;
    endcase
  endtask

  // Accesses back to back with short gaps. A ring reset cuts the gap, so
  // the next access waits for the first cycle after the reset.
  task automatic ring_traffic();
    int kind;
    int gap;
    while (!ring_stop) begin
      kind = $urandom_range(9, 0);
      judged_access(kind < 3 ? 0 : kind < 6 ? 1 : kind < 8 ? 2 : kind < 9 ? 3 : 4);
      gap = $urandom_range(3, 0);
      for (int i = 0; i < gap && ring_rst_n; i++)
        @(posedge ring_clk);
    end
    ring_stopped = 1;
  endtask

  // ================================================================
  // Runs
  // ================================================================

  task automatic run_plain();
    foreach (cmds[i])
      rop_send.push_back(i);
    wait_idle();
    check_registers(counters_since(0.0), "after the run");
  endtask

  // Reads counters and STATUS while a group of commands runs, and checks
  // that each counter only grows and stays within the group's total.
  task automatic watch_registers(input int first, input int count, input counters_t total,
                                 input counters_t base);
    int unsigned last [6];
    int          which;
    bit          good;
    logic [31:0] value;
    realtime     start;
    realtime     finish;
    bit          pending;

    for (int i = 0; i < 6; i++)
      last[i] = counter_value(base, i);
    do begin
      which = $urandom_range(7, 0);
      if (which == 7) begin
        pass_packet($urandom_range(1, 0));
      end else if (which == 6) begin
        reg_read(REG_STATUS, "STATUS", good, value, start, finish);
        if (good)
          check_status(value, start, finish);
      end else begin
        reg_read(REG_COUNTER + 4 * which, COUNTER_NAME[which], good, value, start, finish);
        if (good && (value < last[which] || value > counter_value(base, which) + counter_value(total, which)))
          fail($sformatf("%s reads %0d during the commands, after %0d and with %0d at most",
                         COUNTER_NAME[which], value, last[which],
                         counter_value(base, which) + counter_value(total, which)));
        if (good)
          last[which] = value;
      end
      pending = 0;
      for (int i = first; i < first + count; i++)
        if (cmds[i].state != CMD_DONE)
          pending = 1;
    end while (pending);
  endtask

  // A slow write path and review case S1. Once the first command has
  // written SLOW_START level-0 lines, AW and W open one cycle in twelve
  // for SLOW_SPAN cycles. Level 0 then fills a line between two writes
  // and is taken first, so full lines of levels 2 and 3 wait while later
  // nodes arrive below them. S1 is armed once the second command has
  // requested its first eight metadata lines. The walk then has only
  // those lines to run on and the depth beats are held (hzb_tb_l2), so
  // it fills the tile queue and stops there. The write stall stops the
  // merger, and the next two fills return back to back near its end.
  task automatic run_conflict();
    foreach (cmds[i])
      rop_send.push_back(i);
    while (cmds[0].level0_writes < SLOW_START && cmds[0].state != CMD_DONE) begin
      @(posedge core_clk);
      stall_check();
    end
    write_slow = SLOW_SPAN;
    while (cmds[1].fills_left > cmds[1].meta_lines - PAIR_LINES && cmds[1].state != CMD_DONE) begin
      @(posedge core_clk);
      stall_check();
    end
    fill_pair = 1;
    repeat (PAIR_DELAY + PAIR_LEAD - PAIR_STALL)
      @(posedge core_clk);
    write_stall = PAIR_STALL;
    wait_idle();
    if (pair_taken < 2)
      fail($sformatf("review case S1: %0d of the two held fills returned", pair_taken));
    else if (pair_cycle[1] != pair_cycle[0] + 1 || !pair_ahead || !pair_in_stall)
      fail($sformatf("review case S1: fills taken in cycles %0d and %0d, %0s a depth beat due, %0s the write stall",
                     pair_cycle[0], pair_cycle[1], pair_ahead ? "ahead of" : "without",
                     pair_in_stall ? "inside" : "outside"));
    else
      $display("review case S1: fills back to back in cycles %0d and %0d, ahead of a depth beat, in the write stall",
               pair_cycle[0], pair_cycle[1]);
    check_registers(counters_since(0.0), "after the run");
  endtask

  task automatic run_ring();
    int        first;
    int        count;
    int        later;
    int        more;
    counters_t zero = '{default: 0};
    realtime   cleared;

    group_range("before_clear", 0, 1, first, count);
    group_range("after_clear", first + count, cmds.size() - first - count, later, more);

    // register map while idle
    reg_expect(REG_ID, "ID", ID_VALUE);
    reg_expect(REG_STATUS, "STATUS", 0);
    for (int which = 0; which < 6; which++)
      reg_expect(REG_COUNTER + 4 * which, COUNTER_NAME[which], 0);
    reg_expect(REG_SCRATCH, "SCRATCH after reset", 0);
    reg_expect(REG_CONTROL, "CONTROL", 0);
    reg_write(REG_SCRATCH, "SCRATCH", 32'hA5C3_3C5A);
    reg_expect(REG_SCRATCH, "SCRATCH", 32'hA5C3_3C5A);
    reg_write(REG_SCRATCH, "SCRATCH", 32'h5A3C_C3A5);
    scratch_values = '{32'h5A3C_C3A5};
    reg_expect(REG_SCRATCH, "SCRATCH", 32'h5A3C_C3A5);
    reg_write(REG_ID, "ID", 32'h0000_0000);
    reg_expect(REG_ID, "ID after a write", ID_VALUE);
    reg_write(REG_STATUS, "STATUS", 32'hFFFF_FFFF);
    reg_write(REG_COUNTER + 8, "TILES", 32'h0000_1234);
    reg_expect(REG_COUNTER + 8, "TILES after a write", 0);
    reg_undefined(0, 'h028);
    reg_undefined(1, 'h028);
    reg_undefined(0, 'h200);
    reg_undefined(1, 'hFFC);
    reg_undefined(0, 'hFFC);
    reg_expect(REG_SCRATCH, "SCRATCH after undefined writes", 32'h5A3C_C3A5);

    // packets for other nodes
    for (int hop = 1; hop < 8; hop++)
      pass_packet(0);
    for (int i = 0; i < 4; i++)
      pass_packet(1);

    // commands while the ring master reads
    for (int i = first; i < first + count; i++)
      rop_send.push_back(i);
    watch_registers(first, count, counters_of(first, count), zero);
    wait_idle();
    check_registers(counters_of(first, count), "after the first commands");

    // counter clear
    reg_write(REG_CONTROL, "CONTROL", 32'd1);
    cleared = $realtime;
    for (int which = 0; which < 6; which++)
      reg_expect(REG_COUNTER + 4 * which, {COUNTER_NAME[which], " after the clear"}, 0);
    reg_expect(REG_CONTROL, "CONTROL after the clear", 0);
    reg_expect(REG_SCRATCH, "SCRATCH after the clear", 32'h5A3C_C3A5);
    reg_write(REG_CONTROL, "CONTROL", 32'hFFFF_FFFE);

    for (int i = later; i < later + more; i++)
      rop_send.push_back(i);
    if (more > 0)
      watch_registers(later, more, counters_of(later, more), zero);
    wait_idle();
    if (!same_counters(counters_since(cleared), counters_of(later, more)))
      fail("commands completed after the clear differ from the case's group");
    check_registers(counters_since(cleared), "after the clear and the later commands");

    // the rest, counted on top
    for (int i = later + more; i < cmds.size(); i++)
      rop_send.push_back(i);
    wait_idle();
    check_registers(counters_since(cleared), "at the end");
  endtask

  // Waits for the traffic state of a core reset episode.
  task automatic wait_moment(input int moment, output bit reached);
    longint start = core_cycle;
    int     held  = 0;
    reached = 0;
    while (core_cycle - start < STALL_LIMIT) begin
      @(posedge core_clk);
      case (moment)
        0: held = l2_aw_unpaired > 0 ? held + 1 : 0;
        1: held = l2_aw_stalled;
        2: held = l2_reads_waiting >= 256 && core_cycle - l2_last_read > 32 ? 4 : 0;
        default: held = rop_done_stalled;
      endcase
      if (held >= 4) begin
        reached = 1;
        return;
      end
    end
  endtask

  task automatic run_reset_core();
    string moments [4] = '{"AW accepted with W not", "AW held off",
                           "512 tiles in flight", "rop_done_valid held off"};
    int    pre;
    int    post;
    int    count;
    int    seen;
    bit    reached;

    fork
      ring_traffic();
    join_none
    for (int moment = 0; moment < 4; moment++) begin
      group_range($sformatf("pre%0d", moment), 2 * moment, 1, pre, count);
      group_range($sformatf("post%0d", moment), 2 * moment + 1, 1, post, count);
      if (pre >= cmds.size() || post >= cmds.size()) begin
        fail($sformatf("reset_core needs two commands for reset %0d", moment));
        break;
      end
      case (moment)
        0: w_hold = 1;
        1: aw_hold = 1;
        2: lat_fixed = 700;
        default: done_hold = 1;
      endcase
      rop_send.push_back(pre);
      wait_moment(moment, reached);
      if (!reached)
        note($sformatf("core reset %0d taken without reaching its moment (%s)", moment, moments[moment]));

      // Even resets meet a ring access that starts inside them, odd ones
      // one whose request the ring took one or three cycles before.
      ring_stop = 1;
      wait (ring_stopped);
      if (moment % 2 == 0) begin
        fork
          core_reset(post, 0, RESET_MIN);
          begin
            #(9.0);
            judged_access(moment == 0 ? 0 : 2);
          end
        join
      end else begin
        seen = ring_headers;
        fork
          judged_access(1);
          begin
            wait (ring_headers > seen);
            repeat (moment)
              @(posedge ring_clk);
            core_reset(post, 0, RESET_MIN);
          end
        join
      end
      ring_stop    = 0;
      ring_stopped = 0;
      fork
        ring_traffic();
      join_none
      wait_command(post);
      if (cmds[post].state != CMD_DONE)
        fail($sformatf("command %0d, offered after core reset %0d, did not complete", post, moment));
    end
    for (int i = 8; i < cmds.size(); i++)
      rop_send.push_back(i);
    wait_idle();
    ring_stop = 1;
    wait (ring_stopped);
    check_registers(counters_since(0.0), "after the last core reset");

    for (int offset = 0; offset < 4; offset++)
      long_core_reset(offset);
    check_registers(counters_since(0.0), "after the long core resets");
  endtask

  // A long core reset falls 0 to 3 ring cycles after the header of a
  // SCRATCH write, so the ring may have raised its request already, and a
  // read of ID starts well inside the reset. Both must be answered ERROR
  // before the reset ends, since the ring abandons a request once it sees
  // the core in reset and does not wait for the core to return.
  task automatic long_core_reset(input int offset);
    bit          got [2];
    bit          err [2];
    logic [31:0] value;
    realtime     start [2];
    realtime     finish [2];
    realtime     later;
    int          falls;
    int          seen;
    int          made;
    string       what [2] = '{"SCRATCH write on the reset edge", "ID read inside the reset"};

    falls = core_fall.size();
    seen  = ring_headers;
    made  = 1;
    fork
      begin
        reg_access(1, REG_SCRATCH, $urandom, got[0], err[0], value, start[0], finish[0]);
        wait (core_fall.size() > falls);
        later = core_fall[$] + RESET_LONG / 4;
        if ($realtime < later) begin
          #(later - $realtime);
          reg_access(0, REG_ID, 0, got[1], err[1], value, start[1], finish[1]);
          made = 2;
        end
      end
      begin
        wait (ring_headers > seen);
        repeat (offset)
          @(posedge ring_clk);
        core_reset(-1, 0, RESET_LONG);
      end
    join
    if (trace)
      $display("trace: long core reset %0.3f to %0.3f ns, responses at %0.3f and %0.3f ns",
               core_fall[$], core_rise[$], finish[0], finish[1]);
    for (int i = 0; i < made; i++) begin
      if (!got[i])
        fail($sformatf("no response to the %s, %0d ring cycles after the header", what[i], offset));
      else if (!err[i])
        fail($sformatf("OK response to the %s, %0d ring cycles after the header", what[i], offset));
      else if (finish[i] >= core_rise[$])
        fail($sformatf("ERROR response to the %s at %0.3f ns, after the core reset ended at %0.3f ns",
                       what[i], finish[i], core_rise[$]));
    end
    reg_expect(REG_SCRATCH, "SCRATCH after a failed write in a core reset", 32'd0);
  endtask

  task automatic run_reset_ring();
    bit          good;
    bit          got;
    bit          err;
    bit          known;
    logic [31:0] value;
    logic [31:0] data;
    realtime     start;
    realtime     finish;
    int          span;
    int          seen;

    foreach (cmds[i])
      rop_send.push_back(i);

    // one clean transfer gives its length in ring cycles
    reg_write(REG_SCRATCH, "SCRATCH", 32'h1357_9BDF);
    scratch_values = '{32'h1357_9BDF};
    reg_read(REG_SCRATCH, "SCRATCH", good, value, start, finish);
    span = $rtoi((finish - start) / RING_PERIOD + 0.5);
    $display("ring transfer takes %0d ring cycles from request to response", span);

    // ring reset with the ring idle, then in the middle of a passed packet
    ring_reset();
    reg_expect(REG_SCRATCH, "SCRATCH in the first cycle after a ring reset", 32'h1357_9BDF);
    fork
      pass_packet(0);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #(1.0);
        ring_reset();
      end
    join
    reg_expect(REG_SCRATCH, "SCRATCH after a ring reset in a passed packet", 32'h1357_9BDF);

    // a ring reset in each ring cycle of a transfer
    for (int k = 0; k <= span + 3; k++) begin
      data = $urandom;
      seen = ring_headers;
      fork
        reg_access(1, REG_SCRATCH, data, got, err, value, start, finish);
        begin
          wait (ring_headers > seen);
          repeat (k)
            @(posedge ring_clk);
          #(1.0);
          ring_reset();
        end
      join
      if (trace)
        $display("trace: ring reset %0d cycles after the request: response %b", k, got);
      if (got && err)
        fail($sformatf("ERROR response to a SCRATCH write with a ring reset %0d cycles in", k));
      if (got)
        scratch_values = '{data};
      else
        scratch_values.push_back(data);
      reg_read(REG_SCRATCH, "SCRATCH in the first cycle after a ring reset", good, value, start, finish);
      known = 0;
      foreach (scratch_values[i])
        if (scratch_values[i] === value)
          known = 1;
      if (good && !known)
        fail($sformatf("SCRATCH reads %h after a ring reset %0d cycles into a write of %h", value, k, data));
      if (good)
        scratch_values = '{value};
      reg_expect(REG_ID, "ID after a ring reset", ID_VALUE);
      pass_packet(0);
    end

    wait_idle();
    check_registers(counters_since(0.0), "after the ring resets");
  endtask

  task automatic run_reset_both();
    int first;
    int pre;
    int pre_count;
    int post;
    int count;

    group_range("first", 0, 1, first, count);
    group_range("pre", first + 1, cmds.size() - 2, pre, pre_count);
    group_range("post", cmds.size() - 1, 1, post, count);

    // the start-up reset put the first command and access in the first cycle after
    wait_command(first);

    for (int i = pre; i < pre + pre_count; i++)
      rop_send.push_back(i);
    while (!cmds[pre].read_seen && cmds[pre].state != CMD_DONE) begin
      @(posedge core_clk);
      stall_check();
    end
    repeat (200)
      @(posedge core_clk);
    core_reset(post, 1, RESET_MIN);
    wait_command(post);
    for (int i = 0; i < cmds.size(); i++)
      if (cmds[i].state == CMD_WAITING)
        rop_send.push_back(i);
    wait_idle();
    ring_stop = 1;
    wait (ring_stopped);
    check_registers(counters_since(0.0), "after both resets");
  endtask

  // ================================================================
  // Checks at the end
  // ================================================================

  // Throughput from the ports: a level-0 line holds eight consecutive
  // walk positions and leaves as soon as its last leaf is folded in, so
  // the level-0 writes trace the leaves. A command's rate is 8 (n - 1)
  // tiles over the cycles from its first to its last level-0 write, which
  // leaves out the first read latency and the drain of the upper levels.
  function automatic int tiles_per_kcycle(string name, int fallback);
    int     first;
    int     count;
    int     rate = -1;
    int     value;
    longint span;
    group_range(name, fallback, 1, first, count);
    for (int i = first; i < first + count && i < cmds.size(); i++) begin
      span = cmds[i].level0_last - cmds[i].level0_first;
      if (cmds[i].level0_writes < 2 || span <= 0)
        return -1;
      value = int'((8 * longint'(cmds[i].level0_writes - 1) * 1000) / span);
      if (rate < 0 || value < rate)
        rate = value;
    end
    return rate;
  endfunction

  task automatic final_checks();
    int plane_rate;
    int raw_rate;
    if (rop_send.size() != 0)
      fail($sformatf("%0d commands were never offered", rop_send.size()));
    foreach (cmds[i])
      if (cmds[i].running())
        fail($sformatf("command %0d never completed", i));
    if (axi_aw_count != axi_w_count || axi_aw_count != axi_b_count)
      fail($sformatf("AXI4 transfers since the last reset: %0d AW, %0d W, %0d B",
                     axi_aw_count, axi_w_count, axi_b_count));
    if (axi_beats_open != 0)
      fail($sformatf("%0d read beats never taken", axi_beats_open));
    if (test_name == "workload") begin
      plane_rate = tiles_per_kcycle("plane", 0);
      raw_rate   = tiles_per_kcycle("raw", 1);
      if (plane_rate < 0 || raw_rate < 0)
        fail("too few level-0 writes to measure the throughput");
      $display("FIGURE plane_tiles_per_kcycle %0d", plane_rate);
      $display("FIGURE raw_tiles_per_kcycle %0d", raw_rate);
    end
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin : main
    string   cases;
    string   path;
    int      seed;
    longint  budget;
    realtime hold;
    int      first;
    int      count;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    path = {cases, "/", test_name, ".txt"};
    if (!load_case(path))
      finish_run();
    if (!$value$plusargs("seed=%d", seed) && param.exists("seed"))
      void'($urandom(param["seed"]));
    configure();
    scratch_values = '{32'd0};

    budget = 200000;
    foreach (cmds[i])
      if (!cmds[i].rejected)
        budget += 8 * 64 * longint'(cmds[i].blocks) + 5000;
    fork
      begin
        #(budget * period_ns);
        fail($sformatf("watchdog: the run exceeded %0d core cycles; %s", budget, progress()));
        finish_run();
      end
    join_none

    // start-up reset, exactly the minimum before reset_both
    core_reset_begin();
    hold = test_name == "reset_both" ? RESET_MIN : START_RESET;
    if (test_name == "reset_both") begin
      group_range("first", 0, 1, first, count);
      rop_send.push_back(first);
      fork
        begin
          judged_access(0);
          ring_traffic();
        end
      join_none
    end
    #(hold);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset_end();

    case (test_name)
      "ring":       run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "conflict":   run_conflict();
      default:      run_plain();
    endcase

    final_checks();
    finish_run();
  end

endmodule
