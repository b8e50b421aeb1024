// ----------------------------------------------------------------
// hzb_tb_l2.sv  L2 slice model, AXI4 slave with latency
// ----------------------------------------------------------------

`timescale 1ns/1ps

module hzb_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp
);

  import hzb_tb_pkg::*;

  // hold a B response at most this long for the next command's reads
  localparam int HOLD_LIMIT = 4000;

  // AW and W open one cycle in SLOW_PACE while write_slow runs
  localparam int SLOW_PACE = 12;

  // fill pair of review case S1
  localparam int PAIR_EARLY = 10;
  localparam int PAIR_AFTER = 40;
  localparam int PAIR_LIMIT = 64;

  longint cycle = 0;

  // ================================================================
  // State
  // ================================================================

  bit [25:0]  read_line  [2][$];
  int         read_beats [2][$];
  longint     read_due   [2][$];
  logic [1:0] read_err   [2][$];
  int         beat_sent  [2] = '{0, 0};
  int         burst_id = -1;

  logic [31:0]  aw_queue   [$];
  logic [511:0] w_queue    [$];
  logic [63:0]  strb_queue [$];

  longint     b_due   [$];
  logic [1:0] b_code  [$];
  int         b_cmd   [$];
  int         b_after [$];

  // Review case S1. Once armed, the first fill requested is due
  // PAIR_DELAY cycles after the arming, near the end of the write stall,
  // and the second PAIR_EARLY cycles after its AR. ID 1 returns in
  // order, so the early fill waits behind the late one and both leave
  // back to back. Depth beats are held from the arming until the pair is
  // taken, and fill_first ranks them below fills, so the pair also
  // passes the next ID 0 beat.
  int        pair_state = 0;
  longint    pair_due   = 0;
  bit [25:0] pair_line [2];

  bit write_open = 1;

  // ================================================================
  // Helpers
  // ================================================================

  // ready patterns 1,1,0 and 1,0,1 and held high, in turn every 1024 cycles
  function automatic bit channel_open(int channel);
    longint set;
    longint phase;
    if (!ready_patterns)
      return 1;
    set   = (cycle / 1024) % 3;
    phase = (cycle + channel) % 3;
    if (set == 2)
      return 1;
    return set == 0 ? phase != 2 : phase != 1;
  endfunction

  // responses pause 400 cycles in 3000, so that writes back up to the merger
  function automatic bit responses_paused();
    return b_pauses && cycle % 3000 >= 2600;
  endfunction

  function automatic int next_reader(int index);
    for (int i = index + 1; i < cmds.size(); i++)
      if (!cmds[i].rejected)
        return i;
    return -1;
  endfunction

  // A held response waits until the next command's first depth read has
  // had time to return, so that its read error lands while the held
  // command still waits. A next command that is not yet accepted may be
  // queued behind the held one, so the hold then ends early.
  function automatic bit response_free();
    command_c next;
    if (b_after[0] < 0)
      return 1;
    next = cmds[b_after[0]];
    if (next.state == CMD_ABANDONED || next.state == CMD_DONE)
      return 1;
    if (next.first_depth_cycle >= 0 && cycle >= next.first_depth_cycle + (lat_fixed > 0 ? lat_fixed : lat_max) + 32)
      return 1;
    if (next.plane_tiles + next.raw_tiles == 0 && next.read_seen && cycle >= next.first_ar_cycle + 64)
      return 1;
    if (next.state != CMD_ACCEPTED && cycle >= b_due[0] + 200)
      return 1;
    if (cycle >= b_due[0] + HOLD_LIMIT) begin
      note($sformatf("B response held %0d cycles and released before command %0d read",
                     HOLD_LIMIT, next.index));
      b_after[0] = -1;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit pair_holds();
    return pair_state != 0 && cycle < pair_due + PAIR_LIMIT;
  endfunction

  function automatic int pick_reader();
    bit ready0 = read_line[0].size() > 0 && read_due[0][0] <= cycle && !pair_holds();
    bit ready1 = read_line[1].size() > 0 && read_due[1][0] <= cycle;
    if (burst_id >= 0)
      return burst_id;
    if (ready0 && ready1) begin
      if (fill_first)
        return 1;
      return read_due[1][0] < read_due[0][0] ? 1 : 0;
    end
    if (ready1)
      return 1;
    if (ready0)
      return 0;
    return -1;
  endfunction

  function automatic void flush();
    for (int id = 0; id < 2; id++) begin
      read_line[id].delete();
      read_beats[id].delete();
      read_due[id].delete();
      read_err[id].delete();
      beat_sent[id] = 0;
    end
    burst_id = -1;
    aw_queue.delete();
    w_queue.delete();
    strb_queue.delete();
    b_due.delete();
    b_code.delete();
    b_cmd.delete();
    b_after.delete();
    pair_state       = 0;
    write_stall      = 0;
    write_slow       = 0;
    l2_aw_unpaired   = 0;
    l2_aw_stalled    = 0;
    l2_reads_waiting = 0;
  endfunction

  // ================================================================
  // Channels
  // ================================================================

  always @(posedge clk or negedge rst_n) begin
    int           id;
    int           beats;
    int           latency;
    int           index;
    int           owner;
    longint       due;
    bit [25:0]    line;
    logic [1:0]   code;
    logic [31:0]  address;
    logic [511:0] data;
    logic [63:0]  strobes;

    if (!rst_n) begin
      flush();
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rdata   <= '0;
      rid     <= '0;
      rresp   <= '0;
      bvalid  <= 1'b0;
      bresp   <= '0;
    end else begin
      cycle++;

      if (fill_pair && pair_state == 0) begin
        pair_state    = 1;
        pair_due      = cycle + PAIR_DELAY;
        pair_taken    = 0;
        pair_in_stall = 1;
        pair_ahead    = 0;
        fill_pair     = 0;
        if (trace)
          $display("trace %0d: fill pair armed, due in %0d cycles", core_cycle, PAIR_DELAY);
      end

      // read requests
      if (arvalid && arready) begin
        id      = int'(arid[0]);
        beats   = int'(arlen) + 1;
        latency = lat_fixed > 0 ? lat_fixed : int'($urandom_range(lat_max, lat_min));
        code    = 2'b00;
        for (int beat = 0; beat < beats; beat++) begin
          line = araddr[31:6] + 26'(beat);
          if (read_resp.exists(line))
            code = read_resp[line];
          else if (!mem.exists(line))
            note($sformatf("read of line %h, which the case file does not list", {line, 6'd0}));
        end
        due = cycle + latency;
        if (id == 1 && pair_state == 1) begin
          due          = pair_due;
          pair_line[0] = araddr[31:6];
          pair_state   = 2;
        end else if (id == 1 && pair_state == 2) begin
          due          = cycle + PAIR_EARLY;
          pair_line[1] = araddr[31:6];
          pair_state   = 3;
        end else if (id == 1 && pair_state == 3 && due < pair_due + PAIR_AFTER) begin
          due = pair_due + PAIR_AFTER;
        end
        if (trace && id == 1 && pair_state >= 2)
          $display("trace %0d: fill of %h due in %0d cycles", core_cycle, araddr, due - cycle);
        read_line[id].push_back(araddr[31:6]);
        read_beats[id].push_back(beats);
        read_due[id].push_back(due);
        read_err[id].push_back(code);
        check_read(id, araddr, arlen, cycle);
        l2_last_read  = core_cycle;
        last_activity = core_cycle;
      end

      // read data
      if (rvalid && rready) begin
        id = int'(rid[0]);
        beat_sent[id]++;
        if (id == 1)
          fill_data_taken(cycle);
        if (id == 1 && pair_state == 3 && read_line[1][0] == pair_line[pair_taken]) begin
          pair_cycle[pair_taken] = core_cycle;
          pair_in_stall          = pair_in_stall && write_stall > 0;
          if (pair_taken == 1) begin
            pair_ahead = read_line[0].size() > 0 && read_due[0][0] <= cycle;
            pair_state = 0;
          end
          pair_taken++;
        end
        if (beat_sent[id] == read_beats[id][0]) begin
          void'(read_line[id].pop_front());
          void'(read_beats[id].pop_front());
          void'(read_due[id].pop_front());
          void'(read_err[id].pop_front());
          beat_sent[id] = 0;
          if (burst_id == id)
            burst_id = -1;
        end
        last_activity = core_cycle;
      end
      if (!rvalid || rready) begin
        id = channel_open(3) ? pick_reader() : -1;
        if (id >= 0) begin
          line = read_line[id][0] + 26'(beat_sent[id]);
          rvalid <= 1'b1;
          rid    <= 4'(id);
          rresp  <= read_err[id][0];
          rdata  <= mem.exists(line) ? mem[line] : '0;
          if (!interleave)
            burst_id = id;
        end else begin
          rvalid <= 1'b0;
        end
      end

      // write address and data, paired in order
      if (awvalid && awready) begin
        aw_queue.push_back(awaddr);
        last_activity = core_cycle;
      end
      if (wvalid && wready) begin
        w_queue.push_back(wdata);
        strb_queue.push_back(wstrb);
        last_activity = core_cycle;
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        address = aw_queue.pop_front();
        data    = w_queue.pop_front();
        strobes = strb_queue.pop_front();
        owner   = check_write(address, strobes, data, cycle);
        b_due.push_back(cycle + 1 + (b_delay_max > 0 ? int'($urandom_range(b_delay_max, 0)) : 0));
        b_code.push_back(write_resp.exists(address[31:6]) ? write_resp[address[31:6]] : 2'b00);
        b_cmd.push_back(owner);
        index = -1;
        if (b_tail_hold > 0 && owner >= 0 && cmds[owner].writes_left < b_tail_hold)
          index = next_reader(owner);
        b_after.push_back(index);
      end

      // write responses
      if (bvalid && bready) begin
        if (trace && b_after[0] >= 0)
          $display("trace %0d: B of command %0d (%s) after command %0d's first reads",
                   cycle, b_cmd[0], bresp == 0 ? "OKAY" : "error", b_after[0]);
        owner = b_cmd.pop_front();
        void'(b_due.pop_front());
        void'(b_code.pop_front());
        void'(b_after.pop_front());
        if (owner >= 0)
          cmds[owner].b_left--;
        last_activity = core_cycle;
      end
      if (!bvalid || bready) begin
        if (b_due.size() > 0 && b_due[0] <= cycle && response_free() && !responses_paused()) begin
          bvalid <= 1'b1;
          bresp  <= b_code[0];
        end else begin
          bvalid <= 1'b0;
        end
      end

      if (write_stall > 0)
        write_stall--;
      else if (write_slow > 0)
        write_slow--;
      write_open = write_stall == 0 && (write_slow == 0 || cycle % SLOW_PACE == 0);

      awready <= !aw_hold && write_open && channel_open(0);
      wready  <= !w_hold && write_open && channel_open(1);
      arready <= channel_open(2);

      l2_aw_unpaired   = aw_queue.size();
      l2_aw_stalled    = awvalid && !awready ? l2_aw_stalled + 1 : 0;
      l2_reads_waiting = read_line[0].size();
    end
  end

endmodule
