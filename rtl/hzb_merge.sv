// ----------------------------------------------------------------
// hzb_merge.sv  Pyramid fold of levels 1 to 6
// ----------------------------------------------------------------

module hzb_merge (
  input  logic          clk,
  input  logic          rst,

  input  logic          walk_start,
  // Only the block counts (bits 11:3) matter here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   width_m1,
  input  logic [11:0]   height_m1,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic          leaf_valid,
  output logic          leaf_ready,
  input  logic [63:0]   leaf_range,
  input  logic          leaf_present,
  input  logic          leaf_last,

  output logic [6:0]    node_valid,
  input  logic [6:0]    node_ready,
  output logic [447:0]  node_range,
  output logic [6:0]    node_present,
  output logic          merge_end
);

  // An absent child folds as the empty range, so no present flag gates
  // the compares. Its bits reach the write path only under a zero strobe.
  localparam logic [63:0] EMPTY_RANGE = {32'h0000_0000, 32'hFFFF_FFFF};

  function automatic logic [63:0] fold(input logic [63:0] a, input logic [63:0] b);
    logic [31:0] lo;
    logic [31:0] hi;
    lo = (a[31:0] < b[31:0]) ? a[31:0] : b[31:0];
    hi = (a[63:32] > b[63:32]) ? a[63:32] : b[63:32];
    return {hi, lo};
  endfunction

  // ----------------------------------------------------------------
  // Leaf register and level 0
  // ----------------------------------------------------------------

  logic          leaf_held;
  logic [63:0]   leaf_hold;
  logic          leaf_hold_present;
  logic          leaf_hold_last;
  logic [5:0]    position;
  logic          leaf_fire;

  logic          level1_valid;
  logic [63:0]   level1_range;
  logic          level1_present;
  logic [3:0]    level1_index;
  logic          level1_last;
  logic          level1_fire;

  logic          level2_valid;
  logic [63:0]   level2_range;
  logic          level2_present;
  logic [1:0]    level2_index;
  logic          level2_last;
  logic          level2_fire;

  logic          row_idle;
  logic [7:0]    level_ready;

  assign level_ready = {1'b0, node_ready};

  assign leaf_fire  = leaf_held & node_ready[0] & ((position[1:0] != 2'd3) | ~level1_valid);
  assign leaf_ready = ~leaf_held | leaf_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_held <= 1'b0;
    end else if (leaf_valid & leaf_ready) begin
      leaf_held <= 1'b1;
    end else if (leaf_fire) begin
      leaf_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_valid & leaf_ready) begin
      leaf_hold         <= leaf_present ? leaf_range : EMPTY_RANGE;
      leaf_hold_present <= leaf_present;
      leaf_hold_last    <= leaf_last;
    end
  end

  // Morton position of the held leaf
  always_ff @(posedge clk) begin
    if (rst | walk_start) begin
      position <= '0;
    end else if (leaf_fire) begin
      position <= position + 6'd1;
    end
  end

  // ----------------------------------------------------------------
  // Level 1, four leaves
  // ----------------------------------------------------------------

  logic [63:0]   sum1;
  logic          sum1_present;
  logic [63:0]   fold1;
  logic          fold1_present;

  assign fold1         = (position[1:0] == 2'd0) ? leaf_hold : fold(sum1, leaf_hold);
  assign fold1_present = (position[1:0] == 2'd0) ? leaf_hold_present : (sum1_present | leaf_hold_present);

  always_ff @(posedge clk) begin
    if (leaf_fire) begin
      sum1         <= fold1;
      sum1_present <= fold1_present;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level1_valid <= 1'b0;
    end else if (leaf_fire & (position[1:0] == 2'd3)) begin
      level1_valid <= 1'b1;
    end else if (level1_fire) begin
      level1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_fire & (position[1:0] == 2'd3)) begin
      level1_range   <= fold1;
      level1_present <= fold1_present;
      level1_index   <= position[5:2];
      level1_last    <= leaf_hold_last;
    end
  end

  // ----------------------------------------------------------------
  // Level 2, four level-1 nodes
  // ----------------------------------------------------------------

  logic [63:0]   sum2;
  logic          sum2_present;
  logic [63:0]   fold2;
  logic          fold2_present;

  assign level1_fire   = level1_valid & node_ready[1] & ((level1_index[1:0] != 2'd3) | ~level2_valid);
  assign fold2         = (level1_index[1:0] == 2'd0) ? level1_range : fold(sum2, level1_range);
  assign fold2_present = (level1_index[1:0] == 2'd0) ? level1_present : (sum2_present | level1_present);

  always_ff @(posedge clk) begin
    if (level1_fire) begin
      sum2         <= fold2;
      sum2_present <= fold2_present;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level2_valid <= 1'b0;
    end else if (level1_fire & (level1_index[1:0] == 2'd3)) begin
      level2_valid <= 1'b1;
    end else if (level2_fire) begin
      level2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (level1_fire & (level1_index[1:0] == 2'd3)) begin
      level2_range   <= fold2;
      level2_present <= fold2_present;
      level2_index   <= level1_index[3:2];
      level2_last    <= level1_last;
    end
  end

  // ----------------------------------------------------------------
  // Level 3, four level-2 nodes
  // ----------------------------------------------------------------
  // The block's level-3 node goes straight into the row machine, which
  // emits it and then carries it up through levels 4 to 6.

  logic [63:0]   sum3;
  logic [63:0]   fold3;
  logic          block_done;

  assign level2_fire = level2_valid & node_ready[2] & ((level2_index != 2'd3) | row_idle);
  assign fold3       = (level2_index == 2'd0) ? level2_range : fold(sum3, level2_range);
  assign block_done  = level2_fire & (level2_index == 2'd3);

  always_ff @(posedge clk) begin
    if (level2_fire) begin
      sum3 <= fold3;
    end
  end

  // block position in raster order
  logic [8:0]    block_x;
  logic [8:0]    block_y;

  always_ff @(posedge clk) begin
    if (rst | walk_start) begin
      block_x <= '0;
      block_y <= '0;
    end else if (block_done) begin
      if (block_x == width_m1[11:3]) begin
        block_x <= '0;
        block_y <= block_y + 9'd1;
      end else begin
        block_x <= block_x + 9'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Row machine, levels 3 to 6
  // ----------------------------------------------------------------
  // For target level T the contributing node sits at level T-1 with
  // coordinates (cell_x, cell_y) and last coordinates (edge_x, edge_y).
  // The first contribution writes its word, a later one reads, folds and
  // writes back, and the last one emits the node and moves up a level.

  typedef enum logic [2:0] {
    ROW_IDLE,
    ROW_EMIT,
    ROW_DECIDE,
    ROW_READ,
    ROW_LATCH,
    ROW_FOLD,
    ROW_WRITE
  } row_state_t;

  row_state_t    row_state;
  logic [2:0]    row_level;
  logic [63:0]   row_value;
  logic          row_final;
  logic [8:0]    cell_x;
  logic [8:0]    cell_y;
  logic [8:0]    edge_x;
  logic [8:0]    edge_y;
  logic          row_last;
  logic          row_upper;
  logic [7:0]    row_addr;
  logic          row_emit;
  logic          row_first_now;
  logic          row_last_now;
  logic [63:0]   row0_rdata;
  logic [63:0]   row1_rdata;
  logic [63:0]   row_stored;

  assign row_idle      = (row_state == ROW_IDLE);
  assign row_emit      = (row_state == ROW_EMIT) & level_ready[row_level];
  assign row_first_now = ~cell_x[0] & ~cell_y[0];
  assign row_last_now  = (cell_x[0] | (cell_x == edge_x)) & (cell_y[0] | (cell_y == edge_y));

  always_ff @(posedge clk) begin
    if (rst) begin
      row_state <= ROW_IDLE;
    end else begin
      case (row_state)
        ROW_IDLE: begin
          if (block_done) begin
            row_state <= ROW_EMIT;
          end
        end
        ROW_EMIT: begin
          if (row_emit) begin
            if (row_level == 3'd6) begin
              row_state <= ROW_IDLE;
            end else begin
              row_state <= ROW_DECIDE;
            end
          end
        end
        ROW_DECIDE: begin
          if (~row_first_now) begin
            row_state <= ROW_READ;
          end else if (row_last_now) begin
            row_state <= ROW_EMIT;
          end else begin
            row_state <= ROW_WRITE;
          end
        end
        ROW_READ: begin
          row_state <= ROW_LATCH;
        end
        ROW_LATCH: begin
          row_state <= ROW_FOLD;
        end
        ROW_FOLD: begin
          if (row_last) begin
            row_state <= ROW_EMIT;
          end else begin
            row_state <= ROW_WRITE;
          end
        end
        ROW_WRITE: begin
          row_state <= ROW_IDLE;
        end
        default: begin
          row_state <= ROW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_level <= 3'd3;
    end else if (block_done) begin
      row_level <= 3'd3;
    end else if (row_emit & (row_level != 3'd6)) begin
      row_level <= row_level + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      row_value <= fold3;
      row_final <= level2_last;
      cell_x    <= block_x;
      cell_y    <= block_y;
      edge_x    <= width_m1[11:3];
      edge_y    <= height_m1[11:3];
    end else begin
      if (row_state == ROW_FOLD) begin
        row_value <= fold(row_stored, row_value);
      end
      if (row_emit & (row_level != 3'd3)) begin
        cell_x <= cell_x >> 1;
        cell_y <= cell_y >> 1;
        edge_x <= edge_x >> 1;
        edge_y <= edge_y >> 1;
      end
    end
  end

  // Level 4 uses u_row0 at x, level 5 u_row1 at x, level 6 u_row1 at 128 + x
  always_ff @(posedge clk) begin
    if (row_state == ROW_DECIDE) begin
      row_last  <= row_last_now;
      row_upper <= (row_level != 3'd4);
      if (row_level == 3'd6) begin
        row_addr <= {2'b10, cell_x[6:1]};
      end else begin
        row_addr <= cell_x[8:1];
      end
    end
  end

  // The macro output is registered in the cycle after the read, since
  // clock-to-output and a 32-bit compare leave no margin in one cycle.
  always_ff @(posedge clk) begin
    if (row_state == ROW_LATCH) begin
      row_stored <= row_upper ? row1_rdata : row0_rdata;
    end
  end

  // Row store
  logic          row_access;
  logic          row_write;

  assign row_access = (row_state == ROW_READ) | (row_state == ROW_WRITE);
  assign row_write  = (row_state == ROW_WRITE);

  hzb_sram #(.WORDS(256), .BITS(64)) u_row0 (
    .clk   (clk),
    .ce    (row_access & ~row_upper),
    .we    (row_write),
    .addr  (row_addr),
    .wdata (row_value),
    .rdata (row0_rdata)
  );

  hzb_sram #(.WORDS(256), .BITS(64)) u_row1 (
    .clk   (clk),
    .ce    (row_access & row_upper),
    .we    (row_write),
    .addr  (row_addr),
    .wdata (row_value),
    .rdata (row1_rdata)
  );

  // End of the walk
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_end <= 1'b0;
    end else begin
      merge_end <= row_emit & (row_level == 3'd6) & row_final;
    end
  end

  // ----------------------------------------------------------------
  // Node outputs
  // ----------------------------------------------------------------

  always_comb begin
    node_valid[0] = leaf_fire;
    node_valid[1] = level1_fire;
    node_valid[2] = level2_fire;
    for (int level = 3; level < 7; level++) begin
      node_valid[level] = row_emit & (row_level == 3'(level));
    end
  end

  assign node_range[63:0]    = leaf_hold;
  assign node_range[127:64]  = level1_range;
  assign node_range[191:128] = level2_range;
  assign node_range[255:192] = row_value;
  assign node_range[319:256] = row_value;
  assign node_range[383:320] = row_value;
  assign node_range[447:384] = row_value;

  assign node_present = {4'b1111, level2_present, level1_present, leaf_hold_present};

endmodule
