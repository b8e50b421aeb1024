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

  logic [11:0] pos_tx;
  logic [11:0] pos_ty;
  logic        pos_absent;
  logic        block_end;
  logic        row_end;
  logic        pos_last;
  logic        line_ready;

  assign pos_tx     = {pos_bx, pos_m[4], pos_m[2], pos_m[0]};
  assign pos_ty     = {pos_by, pos_m[5], pos_m[3], pos_m[1]};
  assign pos_absent = (pos_tx > width_m1) | (pos_ty > height_m1);
  assign block_end  = &pos_m;
  assign row_end    = pos_bx == last_bx;
  assign pos_last   = block_end & row_end & (pos_by == last_by);
  assign line_ready = pos_line < lines_filled;

  // ================================================================
  // Issue credits
  // ================================================================

  logic [TILE_CREDIT_BITS-1:0] tile_credits;
  logic [READ_CREDIT_BITS-1:0] read_credits;
  logic                        issue;

  assign issue = walking & slot_free & (|tile_credits) & (|read_credits) & (pos_absent | line_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_credits <= TILE_CREDITS;
      read_credits <= READ_CREDITS;
    end else begin
      tile_credits <= tile_credits + TILE_CREDIT_BITS'(tile_retire) - TILE_CREDIT_BITS'(issue);
      read_credits <= read_credits + READ_CREDIT_BITS'(read_release) - READ_CREDIT_BITS'(issue);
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

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_valid <= 1'b0;
    end else if (walk_start) begin
      pf_valid <= 1'b1;
    end else begin
      pf_valid <= walking & (pf_by_next <= {1'b0, last_by}) & (pf_ahead_next < AHEAD_LIMIT);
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
