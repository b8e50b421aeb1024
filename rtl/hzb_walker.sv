// ----------------------------------------------------------------
// hzb_walker.sv  Tile walk order, issue credits, metadata prefetch
// ----------------------------------------------------------------

module hzb_walker
  import hzb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        walk_start,
  input  logic [19:0] depth_base,
  input  logic [25:0] meta_base,
  input  logic [11:0] width_m1,
  input  logic [11:0] height_m1,

  output logic        iss_valid,
  output logic        iss_absent,
  output logic        iss_last,
  output logic [25:0] iss_line_addr,
  output logic [6:0]  iss_nibble,
  output logic [23:0] iss_tile,

  input  logic        slot_free,
  input  logic [17:0] lines_filled,
  input  logic        tile_retire,
  input  logic [1:0]  read_release,

  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [25:0] pf_line_addr
);

  localparam int TILE_CREDIT_BITS = $clog2(TILE_QUEUE_DEPTH + 1);
  localparam int READ_CREDIT_BITS = $clog2(READ_QUEUE_DEPTH + 1);
  localparam int AHEAD_BITS       = $clog2(PREFETCH_LINES + 1);

  localparam logic [TILE_CREDIT_BITS-1:0] TILE_CREDITS = TILE_CREDIT_BITS'(TILE_QUEUE_DEPTH);
  localparam logic [READ_CREDIT_BITS-1:0] READ_CREDITS = READ_CREDIT_BITS'(READ_QUEUE_DEPTH);
  localparam logic [AHEAD_BITS-1:0]       AHEAD_LIMIT  = AHEAD_BITS'(PREFETCH_LINES);

  logic [8:0] last_bx;
  logic [8:0] last_by;

  assign last_bx = width_m1[11:3];
  assign last_by = height_m1[11:3];

  // ================================================================
  // Next position
  // ================================================================

  logic        walking;
  logic [5:0]  pos_m;
  logic [8:0]  pos_bx;
  logic [8:0]  pos_by;
  logic        pos_odd;
  logic [17:0] pos_line;
  logic [25:0] pos_line_addr;
  logic [23:0] pos_tile;

  logic        last_column;
  logic        last_row;
  logic        pos_absent;
  logic        block_end;
  logic        row_end;
  logic        pos_last;
  logic        line_ready;
  logic        line_step;

  // A tile lies outside the surface only in the last block column or row,
  // so flags for those replace the full 12-bit compares.
  assign pos_absent = (last_column & ({pos_m[4], pos_m[2], pos_m[0]} > width_m1[2:0]))
                    | (last_row & ({pos_m[5], pos_m[3], pos_m[1]} > height_m1[2:0]));
  assign block_end  = &pos_m;
  assign row_end    = last_column;
  assign pos_last   = block_end & last_column & last_row;

  // ================================================================
  // Issue credits
  // ================================================================

  // Each count keeps a flag of being above zero, formed from the count
  // before the update, so issue does not wait on a count compare.
  logic [TILE_CREDIT_BITS-1:0] tile_credits;
  logic [READ_CREDIT_BITS-1:0] read_credits;
  logic                        tile_any;
  logic                        read_any;
  logic                        issue;

  assign issue = walking & slot_free & tile_any & read_any & (pos_absent | line_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_credits <= TILE_CREDITS;
      read_credits <= READ_CREDITS;
      tile_any     <= 1'b1;
      read_any     <= 1'b1;
    end else begin
      if (tile_retire & ~issue) begin
        tile_credits <= tile_credits + TILE_CREDIT_BITS'(1);
      end else if (issue & ~tile_retire) begin
        tile_credits <= tile_credits - TILE_CREDIT_BITS'(1);
      end
      read_credits <= read_credits + READ_CREDIT_BITS'(read_release) - READ_CREDIT_BITS'(issue);
      tile_any     <= tile_retire | (issue ? (tile_credits != TILE_CREDIT_BITS'(1)) : tile_any);
      read_any     <= (|read_release) | (issue ? (read_credits != READ_CREDIT_BITS'(1)) : read_any);
    end
  end

  // ================================================================
  // Walk order
  // ================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
    end else if (walk_start) begin
      walking <= 1'b1;
    end else if (issue & pos_last) begin
      walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | walk_start) begin
      pos_m    <= '0;
      pos_bx   <= '0;
      pos_by   <= '0;
      pos_odd  <= 1'b0;
      pos_line <= '0;
    end else if (issue) begin
      pos_m <= pos_m + 6'd1;
      if (block_end) begin
        pos_odd <= ~pos_odd;
        pos_bx  <= row_end ? 9'd0 : pos_bx + 9'd1;
        pos_by  <= row_end ? pos_by + 9'd1 : pos_by;
      end
      if (block_end & pos_odd) begin
        pos_line <= pos_line + 18'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_column <= 1'b0;
      last_row    <= 1'b0;
    end else if (walk_start) begin
      last_column <= last_bx == 9'd0;
      last_row    <= last_by == 9'd0;
    end else if (issue & block_end) begin
      last_column <= row_end ? (last_bx == 9'd0) : (pos_bx + 9'd1 == last_bx);
      last_row    <= row_end ? (pos_by + 9'd1 == last_by) : last_row;
    end
  end

  // The line count is compared a cycle late. It only grows during a walk,
  // so a late count can only hold a position back by one cycle.
  assign line_step = issue & block_end & pos_odd;

  always_ff @(posedge clk) begin
    if (rst | walk_start) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= line_step ? (pos_line + 18'd1 < lines_filled) : (pos_line < lines_filled);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      pos_line_addr <= meta_base;
      pos_tile      <= {depth_base, 4'h0};
    end else if (issue) begin
      pos_tile <= pos_tile + 24'd1;
      if (block_end & pos_odd) begin
        pos_line_addr <= pos_line_addr + 26'd1;
      end
    end
  end

  // ================================================================
  // Issue register
  // ================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid  <= 1'b0;
      iss_absent <= 1'b0;
      iss_last   <= 1'b0;
    end else begin
      iss_valid <= issue;
      if (issue) begin
        iss_absent <= pos_absent;
        iss_last   <= pos_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      iss_line_addr <= pos_line_addr;
      iss_nibble    <= {pos_odd, pos_m};
      iss_tile      <= pos_tile;
    end
  end

  // ================================================================
  // Metadata prefetch
  // ================================================================

  // The prefetch follows block 2k of line k over the surface. The line
  // count ceil(NB / 2) is never formed, so no multiplier is needed.
  logic [8:0]            pf_bx;
  logic [9:0]            pf_by;
  logic [AHEAD_BITS-1:0] pf_ahead;

  logic                  pf_take;
  logic                  line_passed;
  logic                  pf_row_last;
  logic                  pf_row_second;
  logic [8:0]            pf_bx_next;
  logic [9:0]            pf_by_next;
  logic [AHEAD_BITS-1:0] pf_ahead_next;
  logic                  pf_rows_left;
  logic                  pf_rows_left_taken;
  logic                  pf_room;
  logic                  pf_room_taken;

  assign pf_take       = pf_valid & pf_ready;
  assign pf_row_last   = pf_bx == last_bx;
  assign pf_row_second = (pf_bx + 9'd1) == last_bx;

  // Taken from the issue register, one cycle late, which only keeps the
  // prefetch a line further back for that cycle.
  assign line_passed = iss_valid & (&iss_nibble);

  always_comb begin
    pf_bx_next = pf_bx;
    pf_by_next = pf_by;
    if (pf_take) begin
      if (!pf_row_last && !pf_row_second) begin
        pf_bx_next = pf_bx + 9'd2;
      end else if (pf_row_second) begin
        pf_bx_next = 9'd0;
        pf_by_next = pf_by + 10'd1;
      end else if (last_bx == 9'd0) begin
        pf_by_next = pf_by + 10'd2;
      end else begin
        pf_bx_next = 9'd1;
        pf_by_next = pf_by + 10'd1;
      end
    end
  end

  assign pf_ahead_next = pf_ahead + AHEAD_BITS'(pf_take) - AHEAD_BITS'(line_passed);

  // Both outcomes of a take are compared ahead, and the take selects.
  always_comb begin
    pf_rows_left = pf_by <= {1'b0, last_by};
    if (pf_row_second || (pf_row_last && last_bx != 9'd0)) begin
      pf_rows_left_taken = (pf_by + 10'd1) <= {1'b0, last_by};
    end else if (pf_row_last) begin
      pf_rows_left_taken = (pf_by + 10'd2) <= {1'b0, last_by};
    end else begin
      pf_rows_left_taken = pf_rows_left;
    end
    pf_room       = (pf_ahead - AHEAD_BITS'(line_passed)) < AHEAD_LIMIT;
    pf_room_taken = (pf_ahead + AHEAD_BITS'(1) - AHEAD_BITS'(line_passed)) < AHEAD_LIMIT;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_valid <= 1'b0;
    end else if (walk_start) begin
      pf_valid <= 1'b1;
    end else begin
      pf_valid <= walking & (pf_take ? (pf_rows_left_taken & pf_room_taken) : (pf_rows_left & pf_room));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | walk_start) begin
      pf_bx    <= '0;
      pf_by    <= '0;
      pf_ahead <= '0;
    end else begin
      pf_bx    <= pf_bx_next;
      pf_by    <= pf_by_next;
      pf_ahead <= pf_ahead_next;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      pf_line_addr <= meta_base;
    end else if (pf_take) begin
      pf_line_addr <= pf_line_addr + 26'd1;
    end
  end

endmodule
