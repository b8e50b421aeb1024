// ----------------------------------------------------------------
// hzb_cmd.sv  Command queue, checks and completions
// ----------------------------------------------------------------

module hzb_cmd
  import hzb_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          rop_cmd_valid,
  output logic          rop_cmd_ready,
  input  logic [127:0]  rop_cmd_desc,
  output logic          rop_done_valid,
  input  logic          rop_done_ready,
  output logic [7:0]    rop_done_status,

  output logic          walk_start,
  output logic          walk_slot,
  input  logic          walk_end,
  output logic [19:0]   depth_base,
  output logic [25:0]   meta_base,
  output logic [11:0]   width_m1,
  output logic [11:0]   height_m1,
  output logic [31:0]   clear_value,
  output logic [223:0]  level_base,

  input  logic          rd_err,
  input  logic          wr_issue,
  input  logic          wr_issue_slot,
  input  logic          b_valid,
  input  logic          b_slot,
  input  logic          b_err,

  output logic          stat_walking,
  output logic          stat_busy,
  output logic [1:0]    stat_queued,
  output logic          done_taken,
  output logic          done_error
);

  localparam int COUNT_BITS = $clog2(MAX_WRITES + 1);

  // OFF(7) of the largest surface (4096 x 4096 tiles) is 0x2AAA00 lines
  localparam int OFF_BITS = 22;

  // ================================================================
  // ROP link pins
  // ================================================================

  logic          cmd_taken;
  logic [125:0]  cmd_desc;
  logic          unused_reserved;

  always_ff @(posedge clk) begin
    cmd_desc <= rop_cmd_desc[125:0];
  end

  assign unused_reserved = ^rop_cmd_desc[127:126];

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_taken <= 1'b0;
    end else begin
      cmd_taken <= rop_cmd_valid & rop_cmd_ready;
    end
  end

  // Commands accepted and not yet taken on rop_done, at most two. Ready
  // leaves a flop, so it also reserves room for a transfer in the
  // current cycle, and the count drops one cycle after the completion.
  logic [1:0] held;
  logic [1:0] held_next;

  assign held_next = held + {1'b0, cmd_taken} - {1'b0, done_taken};

  always_ff @(posedge clk) begin
    if (rst) begin
      held          <= 2'd0;
      rop_cmd_ready <= 1'b0;
    end else begin
      held          <= held_next;
      rop_cmd_ready <= (held_next == 2'd0) | ((held_next == 2'd1) & ~rop_cmd_ready);
    end
  end

  assign stat_queued = held;
  assign stat_busy   = held != 2'd0;

  // ================================================================
  // Descriptor queue
  // ================================================================
  // Slots alternate in acceptance order. The same order is kept by the
  // push, preparation and completion pointers.

  logic        push_slot;
  logic        prep_slot;
  logic        head_slot;

  logic [1:0]  entry_valid;
  logic [1:0]  entry_started;
  logic [1:0]  entry_reject;
  logic [1:0]  entry_walked;
  logic [1:0]  entry_rd_err;
  logic [1:0]  entry_wr_err;
  logic [COUNT_BITS-1:0] entry_writes [2];

  logic [19:0] entry_depth  [2];
  logic [25:0] entry_meta   [2];
  logic [19:0] entry_pyr    [2];
  logic [11:0] entry_width  [2];
  logic [11:0] entry_height [2];
  logic [31:0] entry_clear  [2];
  logic [3:0]  entry_tag    [2];

  logic [1:0]  entry_load;
  logic [1:0]  write_up;
  logic [1:0]  write_down;

  logic        prep_go;
  logic        prep_walk;
  logic        prep_reject;
  logic        head_complete;
  logic        head_pop;

  // registered completion inputs, all with the same delay
  logic        walk_end_q;
  logic        rd_err_q;
  logic        wr_issue_q;
  logic        wr_issue_slot_q;
  logic        b_valid_q;
  logic        b_slot_q;
  logic        b_err_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_end_q <= 1'b0;
      rd_err_q   <= 1'b0;
      wr_issue_q <= 1'b0;
      b_valid_q  <= 1'b0;
    end else begin
      walk_end_q <= walk_end;
      rd_err_q   <= rd_err;
      wr_issue_q <= wr_issue;
      b_valid_q  <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_issue_slot_q <= wr_issue_slot;
    b_slot_q        <= b_slot;
    b_err_q         <= b_err;
  end

  // slot payload, each slot behind its own clock gate
  for (genvar s = 0; s < 2; s++) begin : g_entry
    logic         entry_clk;
    logic [125:0] fields;

    hzb_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load[s] | rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= cmd_desc;
    end

    assign entry_depth[s]  = fields[19:0];
    assign entry_meta[s]   = fields[45:20];
    assign entry_pyr[s]    = fields[65:46];
    assign entry_width[s]  = fields[77:66];
    assign entry_height[s] = fields[89:78];
    assign entry_clear[s]  = fields[121:90];
    assign entry_tag[s]    = fields[125:122];
  end

  // slot state
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      entry_load[s] = cmd_taken & (push_slot == 1'(s));
      write_up[s]   = wr_issue_q & (wr_issue_slot_q == 1'(s));
      write_down[s] = b_valid_q & (b_slot_q == 1'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= 2'b00;
      entry_started <= 2'b00;
      entry_reject  <= 2'b00;
      entry_walked  <= 2'b00;
      entry_rd_err  <= 2'b00;
      entry_wr_err  <= 2'b00;
      for (int s = 0; s < 2; s++) begin
        entry_writes[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        entry_writes[s] <= entry_writes[s] + COUNT_BITS'(write_up[s]) - COUNT_BITS'(write_down[s]);
        if (entry_load[s]) begin
          entry_valid[s]   <= 1'b1;
          entry_started[s] <= 1'b0;
          entry_reject[s]  <= 1'b0;
          entry_walked[s]  <= 1'b0;
          entry_rd_err[s]  <= 1'b0;
          entry_wr_err[s]  <= 1'b0;
        end else begin
          if (head_pop & (head_slot == 1'(s))) begin
            entry_valid[s] <= 1'b0;
          end
          if ((prep_walk | prep_reject) & (prep_slot == 1'(s))) begin
            entry_started[s] <= 1'b1;
          end
          if (prep_reject & (prep_slot == 1'(s))) begin
            entry_reject[s] <= 1'b1;
          end
          if (walk_end_q & (walk_slot == 1'(s))) begin
            entry_walked[s] <= 1'b1;
          end
          if (rd_err_q & (walk_slot == 1'(s))) begin
            entry_rd_err[s] <= 1'b1;
          end
          if (write_down[s] & b_err_q) begin
            entry_wr_err[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_slot <= 1'b0;
      prep_slot <= 1'b0;
      head_slot <= 1'b0;
    end else begin
      if (cmd_taken) begin
        push_slot <= ~push_slot;
      end
      if (prep_walk | prep_reject) begin
        prep_slot <= ~prep_slot;
      end
      if (head_pop) begin
        head_slot <= ~head_slot;
      end
    end
  end

  // ================================================================
  // Preparation: checks and level bases
  // ================================================================
  // The head of the walk order is prepared once the previous walk has
  // ended. One multiplier forms NB and the node counts of levels 4 to 6,
  // then one adder runs the sum OFF(L) and a second adds the pyramid
  // base. The step counter schedules the shared units:
  //   1-4   multiplier operands (BX BY, W4 H4, W5 H5, W6 H6)
  //   6-9   products registered as NB and line counts
  //   7-9   depth and metadata range ends, each in two halves
  //   8-14  OFF(L) accumulation and level L base at step L + 8
  //   15    pyramid end
  //   16    range checks, then walk or reject

  logic        walking;
  logic        prep_busy;
  logic [4:0]  prep_step;

  assign prep_go = ~prep_busy & ~walking & entry_valid[prep_slot] & ~entry_started[prep_slot];

  logic depth_over;
  logic meta_over;
  logic pyr_over;
  logic range_over;
  logic prep_last;

  assign prep_last   = prep_busy & (prep_step == 5'd16);
  assign range_over  = depth_over | meta_over | pyr_over;
  assign prep_walk   = prep_last & ~range_over;
  assign prep_reject = prep_last & range_over;

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_busy  <= 1'b0;
      prep_step  <= 5'd0;
      walking    <= 1'b0;
      walk_start <= 1'b0;
      walk_slot  <= 1'b0;
    end else begin
      if (prep_go) begin
        prep_busy <= 1'b1;
        prep_step <= 5'd1;
      end else if (prep_last) begin
        prep_busy <= 1'b0;
        prep_step <= 5'd0;
      end else if (prep_busy) begin
        prep_step <= prep_step + 5'd1;
      end
      walk_start <= prep_walk;
      if (prep_walk) begin
        walking   <= 1'b1;
        walk_slot <= prep_slot;
      end else if (walk_end_q) begin
        walking <= 1'b0;
      end
    end
  end

  assign stat_walking = walking;

  // datapath, clocked only while preparing
  logic prep_clk;

  hzb_clock_gate u_prep_gate (
    .clk     (clk),
    .en      (prep_go | prep_busy | rst),
    .test_en (scan_en),
    .gclk    (prep_clk)
  );

  logic [19:0]  pyr_base;
  logic [9:0]   blocks_x_m1;
  logic [9:0]   blocks_y_m1;

  always_ff @(posedge prep_clk) begin
    if (prep_go) begin
      depth_base  <= entry_depth[prep_slot];
      meta_base   <= entry_meta[prep_slot];
      pyr_base    <= entry_pyr[prep_slot];
      width_m1    <= entry_width[prep_slot];
      height_m1   <= entry_height[prep_slot];
      clear_value <= entry_clear[prep_slot];
    end
  end

  assign blocks_x_m1 = {1'b0, width_m1[11:3]};
  assign blocks_y_m1 = {1'b0, height_m1[11:3]};

  // multiplier operands: ceil(B / 2^k) = ((B - 1) >> k) + 1
  logic [9:0]  mul_a;
  logic [9:0]  mul_b;
  logic [11:0] mul_part [5];
  logic [13:0] mul_pair [2];
  logic [11:0] mul_last;
  logic [11:0] mul_last_late;
  logic [17:0] mul_four;
  logic [18:0] mul_product;

  always_ff @(posedge prep_clk) begin
    case (prep_step)
      5'd1: begin
        mul_a <= blocks_x_m1 + 10'd1;
        mul_b <= blocks_y_m1 + 10'd1;
      end
      5'd2: begin
        mul_a <= (blocks_x_m1 >> 1) + 10'd1;
        mul_b <= (blocks_y_m1 >> 1) + 10'd1;
      end
      5'd3: begin
        mul_a <= (blocks_x_m1 >> 2) + 10'd1;
        mul_b <= (blocks_y_m1 >> 2) + 10'd1;
      end
      default: begin
        mul_a <= (blocks_x_m1 >> 3) + 10'd1;
        mul_b <= (blocks_y_m1 >> 3) + 10'd1;
      end
    endcase
  end

  // Four stages, so no stage adds more than 14 bits: five partial
  // products of two multiplier bits each, two pair sums, the sum of four
  // partials and the fifth partial added last.
  always_ff @(posedge prep_clk) begin
    for (int k = 0; k < 5; k++) begin
      mul_part[k] <= {2'b00, mul_a} * {10'd0, mul_b[2*k +: 2]};
    end
    mul_pair[0]   <= {12'(mul_part[0][11:2]) + mul_part[1], mul_part[0][1:0]};
    mul_pair[1]   <= {12'(mul_part[2][11:2]) + mul_part[3], mul_part[2][1:0]};
    mul_last      <= mul_part[4];
    mul_four      <= {14'(mul_pair[0][13:4]) + mul_pair[1], mul_pair[0][3:0]};
    mul_last_late <= mul_last;
    mul_product   <= 19'({12'(mul_four[17:8]) + mul_last_late, mul_four[7:0]});
  end

  // block count and line counts
  logic [18:0]  nb;
  logic [17:0]  nb_half;
  logic [15:0]  nb_eighth;
  logic [13:0]  lines4;
  logic [11:0]  lines5;
  logic [9:0]   lines6;

  always_ff @(posedge prep_clk) begin
    if (prep_step == 5'd6) begin
      nb <= mul_product[18:0];
    end
    if (prep_step == 5'd7) begin
      nb_half   <= nb[18:1] + 18'(nb[0]);
      nb_eighth <= nb[18:3] + 16'(|nb[2:0]);
      lines4    <= mul_product[16:3] + 14'(|mul_product[2:0]);
    end
    if (prep_step == 5'd8) begin
      lines5 <= mul_product[14:3] + 12'(|mul_product[2:0]);
    end
    if (prep_step == 5'd9) begin
      lines6 <= mul_product[12:3] + 10'(|mul_product[2:0]);
    end
  end

  // OFF(L) accumulation, in 64-byte lines. The addend is registered a
  // step ahead, so the sum does not wait on the step decode.
  logic [OFF_BITS-1:0] off_sum;
  logic [OFF_BITS-1:0] off_add;

  always_ff @(posedge prep_clk) begin
    case (prep_step)
      5'd7:    off_add <= OFF_BITS'({nb, 3'b000});
      5'd8:    off_add <= OFF_BITS'({nb, 1'b0});
      5'd9:    off_add <= OFF_BITS'(nb_half);
      5'd10:   off_add <= OFF_BITS'(nb_eighth);
      5'd11:   off_add <= OFF_BITS'(lines4);
      5'd12:   off_add <= OFF_BITS'(lines5);
      5'd13:   off_add <= OFF_BITS'(lines6);
      default: off_add <= '0;
    endcase
  end

  always_ff @(posedge prep_clk) begin
    if (prep_go) begin
      off_sum <= '0;
    end else begin
      off_sum <= off_sum + off_add;
    end
  end

  // Level bases and range ends. Each sum is kept in units of its
  // alignment, so 2^32 bytes is bit 26 in lines and bit 20 in pages. The
  // range ends add their low halves a step before their high halves.
  logic [26:0]  pyr_sum;
  logic [26:0]  pyr_end;
  logic [20:0]  depth_end;
  logic [26:0]  meta_end;
  logic [10:0]  depth_low;
  logic [13:0]  meta_low;
  logic [25:0]  level_line [7];

  assign pyr_sum = {1'b0, pyr_base, 6'b000000} + 27'(off_sum);

  always_ff @(posedge prep_clk) begin
    for (int level = 0; level < 7; level++) begin
      if (prep_step == 5'(level + 8)) begin
        level_line[level] <= pyr_sum[25:0];
      end
    end
    if (prep_step == 5'd15) begin
      pyr_end <= pyr_sum;
    end
    if (prep_step == 5'd7) begin
      depth_low <= {1'b0, depth_base[9:0]} + {1'b0, nb[7:0], 2'b00};
    end
    if (prep_step == 5'd8) begin
      depth_end <= {{1'b0, depth_base[19:10]} + nb[18:8] + 11'(depth_low[10]), depth_low[9:0]};
      meta_low  <= {1'b0, meta_base[12:0]} + {1'b0, nb_half[12:0]};
    end
    if (prep_step == 5'd9) begin
      meta_end <= {{1'b0, meta_base[25:13]} + 14'(nb_half[17:13]) + 14'(meta_low[13]), meta_low[12:0]};
    end
  end

  // a range may end exactly at 2^32
  assign depth_over = depth_end[20] & (|depth_end[19:0]);
  assign meta_over  = meta_end[26] & (|meta_end[25:0]);
  assign pyr_over   = pyr_end[26] & (|pyr_end[25:0]);

  for (genvar level = 0; level < 7; level++) begin : g_level
    assign level_base[32*level +: 32] = {level_line[level], 6'b000000};
  end

  // ================================================================
  // Completions
  // ================================================================
  // The done register loads from the queue head whenever it is empty or
  // being taken, so rop_done_ready acts in its own cycle.

  logic       done_load;
  logic [6:0] head_status;
  logic [6:0] done_status;

  assign head_complete = entry_valid[head_slot]
                       & (entry_reject[head_slot]
                          | (entry_walked[head_slot] & (entry_writes[head_slot] == '0)));

  assign head_status = {entry_reject[head_slot],
                        entry_wr_err[head_slot],
                        entry_rd_err[head_slot],
                        entry_tag[head_slot]};

  assign done_load = ~rop_done_valid | rop_done_ready;
  assign head_pop  = done_load & head_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      rop_done_valid <= 1'b0;
      done_taken     <= 1'b0;
      done_error     <= 1'b0;
    end else begin
      if (done_load) begin
        rop_done_valid <= head_complete;
      end
      done_taken <= rop_done_valid & rop_done_ready;
      done_error <= rop_done_valid & rop_done_ready & (|done_status[6:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_status <= 7'h00;
    end else if (head_pop) begin
      done_status <= head_status;
    end
  end

  assign rop_done_status = {1'b0, done_status};

endmodule
