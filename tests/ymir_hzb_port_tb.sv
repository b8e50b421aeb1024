// ----------------------------------------------------------------
// ymir_hzb_port_tb.sv  Outstanding limits and core reset at walk start
// ----------------------------------------------------------------

`timescale 1ns/1ps

module ymir_hzb_port_tb;

  localparam realtime RING_PERIOD = 4.0;
  localparam realtime RING_PHASE  = 1.337;
  localparam realtime START_RESET = 24.3;
  localparam realtime WALK_RESET  = 20.0;

  localparam int READ_LIMIT   = 512;
  localparam int FILL_LIMIT   = 8;
  localparam int WRITE_LIMIT  = 32;
  localparam int FILL_WAIT    = 200;
  localparam int QUIET_CYCLES = 500;
  localparam int SWEEP_EXTRA  = 8;

  localparam int BIG_WIDTH    = 96;
  localparam int BIG_HEIGHT   = 56;
  localparam int SMALL_WIDTH  = 24;
  localparam int SMALL_HEIGHT = 16;

  localparam logic [31:0] LAST_META   = 32'h2040_0000;
  localparam logic [31:0] CLEAR_VALUE = 32'h3F80_0000;

  // Tile states by walk position. Every base is 4 MB aligned, so bits
  // 21:6 of a fill address give its metadata line.
  localparam logic [3:0] DENSE [8] = '{4'd1, 4'd1, 4'd2, 4'd1, 4'd7, 4'd1, 4'd2, 4'd1};
  localparam logic [3:0] MIXED [8] = '{4'd0, 4'd1, 4'd0, 4'd2, 4'd0, 4'd15, 4'd0, 4'd3};

  // ================================================================
  // Clocks
  // ================================================================

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  period_ns  = 0.8888;

  // Inputs of the block change an eighth of a period after the core
  // edge. Driven on the edge itself, a gated register inside could take
  // the new value in one simulator and the old in another.
  real  skew       = 0.1111;

  initial begin
    int  total_ps;
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    skew = period_ns / 8;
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

  // ================================================================
  // Design
  // ================================================================

  logic         rop_cmd_valid   = 1'b0;
  logic         rop_cmd_ready;
  logic [127:0] rop_cmd_desc    = '0;
  logic         rop_done_valid;
  logic         rop_done_ready  = 1'b0;
  logic [7:0]   rop_done_status;
  logic         axi_awvalid;
  logic         axi_awready     = 1'b0;
  logic [31:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready      = 1'b0;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_bvalid      = 1'b0;
  logic         axi_bready;
  logic [1:0]   axi_bresp       = 2'd0;
  logic         axi_arvalid;
  logic         axi_arready     = 1'b0;
  logic [31:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic         axi_rvalid      = 1'b0;
  logic         axi_rready;
  logic [511:0] axi_rdata       = '0;
  logic [3:0]   axi_rid         = 4'd0;
  logic [1:0]   axi_rresp       = 2'd0;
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
    .ring_in_valid   (1'b0),
    .ring_in_data    (32'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // ================================================================
  // Run control
  // ================================================================

  string  test_name;
  longint cycle  = 0;
  longint budget = 0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (%0.3f ns, core cycle %0d)", reason, $realtime, cycle);
    $fatal(1, "%s", reason);
  endfunction

  // watchdog
  always @(posedge core_clk) begin
    cycle++;
    if (budget > 0 && cycle > budget)
      fail($sformatf("watchdog: the run exceeded %0d core cycles", budget));
  end

  // ================================================================
  // Memory contents
  // ================================================================

  function automatic logic [3:0] tile_state(int line, int nibble);
    int position = 128 * line + nibble;
    if (line < 8 || (line >= 24 && line < 28))
      return DENSE[position % 8];
    if (line == 12)
      return 4'd0;
    return MIXED[(5 * position + line) % 8];
  endfunction

  function automatic logic [511:0] meta_line(logic [31:0] address);
    logic [511:0] data;
    for (int n = 0; n < 128; n++)
      data[4 * n +: 4] = tile_state(int'(address[21:6]), n);
    return data;
  endfunction

  // finite words between 0.25 and 0.5, for planes and raw pixels alike
  function automatic logic [511:0] depth_beat(logic [31:0] address);
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = 32'h3E80_0000 + ((32'(address[15:6]) * 16 + 32'(i)) << 8);
    return data;
  endfunction

  function automatic logic [127:0] descriptor(logic [31:0] depth, logic [31:0] meta, logic [31:0] pyramid,
                                              int width, int height, logic [3:0] tag);
    logic [127:0] desc = '0;
    desc[19:0]    = depth[31:12];
    desc[45:20]   = meta[31:6];
    desc[65:46]   = pyramid[31:12];
    desc[77:66]   = 12'(width - 1);
    desc[89:78]   = 12'(height - 1);
    desc[121:90]  = CLEAR_VALUE;
    desc[125:122] = tag;
    return desc;
  endfunction

  // ================================================================
  // L2 slice
  // ================================================================

  // Each ID answers in order after a fixed latency from its AR, without
  // interleaving bursts. Everything in flight is dropped when
  // core_rst_n falls, since the slice shares the reset.
  int read_latency [2] = '{600, 200};
  int write_latency    = 400;

  logic [31:0] read_addr  [2][$];
  int          read_beats [2][$];
  longint      read_due   [2][$];
  int          beat_sent  [2] = '{0, 0};
  int          burst_id       = -1;
  longint      write_due  [$];
  int          aw_unpaired    = 0;
  int          w_unpaired     = 0;
  longint      l2_cycle       = 0;

  function automatic int next_reader();
    bit ready0 = read_addr[0].size() > 0 && read_due[0][0] <= l2_cycle;
    bit ready1 = read_addr[1].size() > 0 && read_due[1][0] <= l2_cycle;
    if (burst_id >= 0)
      return burst_id;
    if (ready0 && ready1)
      return read_due[0][0] < read_due[1][0] ? 0 : 1;
    return ready1 ? 1 : ready0 ? 0 : -1;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    int          id;
    logic [31:0] address;

    if (!core_rst_n) begin
      for (int i = 0; i < 2; i++) begin
        read_addr[i].delete();
        read_beats[i].delete();
        read_due[i].delete();
        beat_sent[i] = 0;
      end
      burst_id    = -1;
      aw_unpaired = 0;
      w_unpaired  = 0;
      write_due.delete();
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rid     <= 4'd0;
      axi_rresp   <= 2'd0;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= 2'd0;
    end else begin
      l2_cycle++;

      // reads
      if (axi_arvalid === 1'b1 && axi_arready) begin
        id = int'(axi_arid[0]);
        read_addr[id].push_back(axi_araddr);
        read_beats[id].push_back(int'(axi_arlen) + 1);
        read_due[id].push_back(l2_cycle + longint'(read_latency[id]));
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        id = int'(axi_rid[0]);
        beat_sent[id]++;
        if (beat_sent[id] == read_beats[id][0]) begin
          void'(read_addr[id].pop_front());
          void'(read_beats[id].pop_front());
          void'(read_due[id].pop_front());
          beat_sent[id] = 0;
          burst_id      = -1;
        end
      end
      if (!axi_rvalid || axi_rready === 1'b1) begin
        id = next_reader();
        if (id >= 0) begin
          address     = {read_addr[id][0][31:6], 6'd0} + 32'(64 * beat_sent[id]);
          burst_id    = id;
          axi_rvalid <= #(skew) 1'b1;
          axi_rid    <= #(skew) 4'(id);
          axi_rresp  <= #(skew) 2'd0;
          axi_rdata  <= #(skew) id == 1 ? meta_line(address) : depth_beat(address);
        end else begin
          axi_rvalid <= #(skew) 1'b0;
        end
      end

      // writes, responded once address and data have both arrived
      if (axi_awvalid === 1'b1 && axi_awready)
        aw_unpaired++;
      if (axi_wvalid === 1'b1 && axi_wready)
        w_unpaired++;
      while (aw_unpaired > 0 && w_unpaired > 0) begin
        aw_unpaired--;
        w_unpaired--;
        write_due.push_back(l2_cycle + longint'(write_latency));
      end
      if (axi_bvalid && axi_bready === 1'b1)
        void'(write_due.pop_front());
      if (!axi_bvalid || axi_bready === 1'b1)
        axi_bvalid <= #(skew) write_due.size() > 0 && write_due[0] <= l2_cycle;

      axi_arready <= #(skew) 1'b1;
      axi_awready <= #(skew) 1'b1;
      axi_wready  <= #(skew) 1'b1;
    end
  end

  // ================================================================
  // ROP side
  // ================================================================

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      rop_done_ready <= 1'b0;
    else
      rop_done_ready <= #(skew) 1'b1;
  end

  // Offers a descriptor and returns just after the edge that takes it.
  // Ready seen after an edge holds until the next one, which then takes
  // the descriptor.
  task automatic send_command(input logic [127:0] desc);
    @(posedge core_clk);
    #(skew);
    rop_cmd_valid = 1'b1;
    rop_cmd_desc  = desc;
    while (rop_cmd_ready !== 1'b1) begin
      @(posedge core_clk);
      #(skew);
    end
    @(posedge core_clk);
    #(skew);
    rop_cmd_valid = 1'b0;
  endtask

  // ================================================================
  // Port monitor
  // ================================================================

  bit          monitoring = 0;
  int          reads_open [2] = '{0, 0};
  int          read_max   [2] = '{0, 0};
  int          writes_open    = 0;
  int          write_max      = 0;
  int          burst_left [2][$];
  int          beats_taken [2] = '{0, 0};
  logic [31:0] fill_log [$];
  logic [7:0]  done_log [$];

  function automatic void check_limit(string what, int count, int limit);
    if (count > limit)
      fail($sformatf("%0d %s outstanding, limit %0d", count, what, limit));
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    int id;

    if (!core_rst_n) begin
      for (int i = 0; i < 2; i++) begin
        reads_open[i] = 0;
        beats_taken[i] = 0;
        burst_left[i].delete();
      end
      writes_open = 0;
    end else if (monitoring) begin
      if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready, rop_done_valid, rop_cmd_ready}))
        fail($sformatf("unknown control output: arvalid %b awvalid %b wvalid %b rready %b bready %b done_valid %b cmd_ready %b",
                       axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready, rop_done_valid, rop_cmd_ready));

      if (axi_arvalid && axi_arready) begin
        if ($isunknown({axi_araddr, axi_arid, axi_arlen}) || axi_arid > 4'd1)
          fail($sformatf("read request with address %h, ID %h, ARLEN %h", axi_araddr, axi_arid, axi_arlen));
        id = int'(axi_arid[0]);
        reads_open[id]++;
        burst_left[id].push_back(int'(axi_arlen) + 1);
        if (id == 1)
          fill_log.push_back(axi_araddr);
      end
      if (axi_rvalid && axi_rready) begin
        id = int'(axi_rid[0]);
        beats_taken[id]++;
        if (beats_taken[id] == burst_left[id][0]) begin
          void'(burst_left[id].pop_front());
          beats_taken[id] = 0;
          reads_open[id]--;
        end
      end
      if (axi_awvalid && axi_awready)
        writes_open++;
      if (axi_bvalid && axi_bready)
        writes_open--;
      if (rop_done_valid && rop_done_ready)
        done_log.push_back(rop_done_status);

      check_limit("depth reads on ID 0", reads_open[0], READ_LIMIT);
      check_limit("metadata fills on ID 1", reads_open[1], FILL_LIMIT);
      check_limit("writes awaiting B", writes_open, WRITE_LIMIT);
      for (int i = 0; i < 2; i++)
        if (reads_open[i] > read_max[i])
          read_max[i] = reads_open[i];
      if (writes_open > write_max)
        write_max = writes_open;
    end
  end

  // Waits for the next completion and checks its status.
  task automatic wait_done(input logic [3:0] tag, input string what);
    logic [7:0] status;
    while (done_log.size() == 0)
      @(posedge core_clk);
    status = done_log.pop_front();
    if (status[6:4] !== 3'd0 || status[3:0] !== tag)
      fail($sformatf("%s completed with status %h, tag %h expected", what, status, tag));
  endtask

  // ================================================================
  // Outstanding limits
  // ================================================================

  // The first eight lines walk only plane and raw tiles, so with reads
  // answered after 600 cycles the tile queue fills with reads alone.
  task automatic run_outstanding();
    read_latency = '{600, 200};
    write_latency = 400;
    budget = 40000;
    send_command(descriptor(32'h1000_0000, 32'h2000_0000, 32'h3000_0000, BIG_WIDTH, BIG_HEIGHT, 4'd5));
    wait_done(4'd5, "the command");

    $display("outstanding maxima: %0d depth reads on ID 0 (limit %0d), %0d fills on ID 1 (limit %0d), %0d writes awaiting B (limit %0d)",
             read_max[0], READ_LIMIT, read_max[1], FILL_LIMIT, write_max, WRITE_LIMIT);
    if (read_max[0] != READ_LIMIT)
      fail($sformatf("depth reads on ID 0 reached %0d of %0d, so the limit went untested", read_max[0], READ_LIMIT));
    if (read_max[1] != FILL_LIMIT)
      fail($sformatf("fills on ID 1 reached %0d of %0d, so the limit went untested", read_max[1], FILL_LIMIT));
    if (write_max != WRITE_LIMIT)
      fail($sformatf("writes awaiting B reached %0d of %0d, so the limit went untested", write_max, WRITE_LIMIT));
  endtask

  // ================================================================
  // Core reset at the start of a walk
  // ================================================================

  task automatic quiet_check(input int step, input string when);
    if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || rop_done_valid !== 1'b0)
      fail($sformatf("core reset %0d cycles after acceptance: %s arvalid %b (address %h, ID %h) awvalid %b (address %h) wvalid %b done_valid %b (status %h)",
                     step, when, axi_arvalid, axi_araddr, axi_arid, axi_awvalid, axi_awaddr,
                     axi_wvalid, rop_done_valid, rop_done_status));
  endtask

  // The first edge after the fall resets the flops, so outputs are
  // checked from just after it.
  task automatic walk_reset(input logic [127:0] desc, input int step);
    send_command(desc);
    if (step == 0) begin
      #(period_ns / 4 - skew);
    end else begin
      repeat (step)
        @(posedge core_clk);
      #(period_ns / 4);
    end
    core_rst_n    = 1'b0;
    rop_cmd_valid = 1'b0;
    fork
      begin
        #(WALK_RESET);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        #(skew);
        while (!core_rst_n) begin
          quiet_check(step, "in the reset");
          @(posedge core_clk);
          #(skew);
        end
      end
    join
    repeat (QUIET_CYCLES) begin
      quiet_check(step, "after the reset");
      @(posedge core_clk);
      #(skew);
    end
  endtask

  task automatic run_reset_walk();
    logic [127:0] desc = descriptor(32'h1000_0000, 32'h2000_0000, 32'h3000_0000, SMALL_WIDTH, SMALL_HEIGHT, 4'd1);
    int           delay = -1;

    read_latency = '{60, 40};
    write_latency = 30;
    budget = 60000;

    // walk start from the accepting edge
    fill_log.delete();
    send_command(desc);
    for (int n = 1; n <= FILL_WAIT && delay < 0; n++) begin
      @(posedge core_clk);
      #(period_ns / 4);
      if (axi_arvalid === 1'b1 && axi_arid === 4'd1)
        delay = n;
    end
    if (delay < 0)
      fail($sformatf("no metadata fill within %0d cycles of the accepting edge", FILL_WAIT));
    wait_done(4'd1, "the first command");
    $display("walk start: first fill on AR %0d core cycles after the accepting edge", delay);

    for (int step = 0; step <= delay + SWEEP_EXTRA; step++)
      walk_reset(desc, step);
    $display("core reset swept over %0d cycles from acceptance, block idle after each", delay + SWEEP_EXTRA + 1);

    fill_log.delete();
    send_command(descriptor(32'h1040_0000, LAST_META, 32'h3040_0000, SMALL_WIDTH, SMALL_HEIGHT, 4'd9));
    wait_done(4'd9, "the command after the sweep");
    if (fill_log.size() == 0 || fill_log[0] !== LAST_META)
      fail($sformatf("first fill after the sweep at %h, metadata base %h",
                     fill_log.size() > 0 ? fill_log[0] : 32'hx, LAST_META));
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "outstanding";

    #(START_RESET);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    monitoring = 1'b1;
    repeat (3)
      @(posedge core_clk);

    case (test_name)
      "outstanding": run_outstanding();
      "reset_walk":  run_reset_walk();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s: %0d core cycles", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
