// ----------------------------------------------------------------
// hzb_csr.sv  Registers and core side of crossing
// ----------------------------------------------------------------

module hzb_csr (
  input  logic          clk,
  input  logic          rst,
  input  logic          ring_rst_n,

  input  logic          xreq,
  input  logic          xwrite,
  input  logic [9:0]    xaddr,
  input  logic [31:0]   xwdata,
  output logic          xack,
  output logic          xerr,
  output logic [31:0]   xrdata,

  input  logic          stat_walking,
  input  logic          stat_busy,
  input  logic [1:0]    stat_queued,
  input  logic          done_taken,
  input  logic          done_error,
  input  logic          cnt_tile,
  input  logic          cnt_clear,
  input  logic          cnt_plane,
  input  logic          cnt_raw
);

  localparam logic [31:0] ID_VALUE = 32'h485A_4201;

  localparam logic [9:0] ADDR_ID          = 10'd0;
  localparam logic [9:0] ADDR_STATUS      = 10'd1;
  localparam logic [9:0] ADDR_COMMANDS    = 10'd2;
  localparam logic [9:0] ADDR_ERRORS      = 10'd3;
  localparam logic [9:0] ADDR_TILES       = 10'd4;
  localparam logic [9:0] ADDR_CLEAR_TILES = 10'd5;
  localparam logic [9:0] ADDR_PLANE_TILES = 10'd6;
  localparam logic [9:0] ADDR_RAW_TILES   = 10'd7;
  localparam logic [9:0] ADDR_SCRATCH     = 10'd8;
  localparam logic [9:0] ADDR_CONTROL     = 10'd9;

  // ================================================================
  // Crossing handshake
  // ================================================================
  // After a core reset the request synchronizer holds 0 for two cycles,
  // so the first decision waits three cycles. A request still high then
  // was raised before the reset and is answered with ERROR untouched.

  typedef enum logic [1:0] {
    CSR_SETTLE,
    CSR_IDLE,
    CSR_ACK
  } csr_state_t;

  csr_state_t    state;
  logic [1:0]    settle_count;
  logic          req_seen;
  logic          ring_in_reset;
  logic          req_live;
  logic          access;
  logic          access_fail;
  logic          addr_known;
  logic          write_scratch;
  logic          write_control;
  logic [31:0]   read_data;

  hzb_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .rst (rst),
    .d   ({~ring_rst_n, xreq}),
    .q   ({ring_in_reset, req_seen})
  );

  assign req_live    = req_seen & ~ring_in_reset;
  assign access      = (state == CSR_IDLE) & req_live;
  assign addr_known  = xaddr <= ADDR_CONTROL;
  assign access_fail = (state == CSR_SETTLE) & (settle_count == 2'd2) & req_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= CSR_SETTLE;
      settle_count <= 2'd0;
      xack         <= 1'b0;
    end else begin
      case (state)
        CSR_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            xack  <= req_live;
            state <= req_live ? CSR_ACK : CSR_IDLE;
          end
        end
        CSR_IDLE: begin
          if (req_live) begin
            xack  <= 1'b1;
            state <= CSR_ACK;
          end
        end
        default: begin
          if (~req_live) begin
            xack  <= 1'b0;
            state <= CSR_IDLE;
          end
        end
      endcase
    end
  end

  // result, loaded only when an access is done
  always_ff @(posedge clk) begin
    if (access) begin
      xerr   <= ~addr_known;
      xrdata <= (xwrite | ~addr_known) ? 32'h0000_0000 : read_data;
    end else if (access_fail) begin
      xerr   <= 1'b1;
      xrdata <= 32'h0000_0000;
    end
  end

  assign write_scratch = access & xwrite & (xaddr == ADDR_SCRATCH);
  assign write_control = access & xwrite & (xaddr == ADDR_CONTROL);

  // ================================================================
  // Counters
  // ================================================================

  logic          count_clear;
  logic          done_taken_q;
  logic          done_error_q;
  logic          cnt_tile_q;
  logic          cnt_clear_q;
  logic          cnt_plane_q;
  logic          cnt_raw_q;

  logic [31:0]   commands;
  logic [31:0]   errors;
  logic [31:0]   tiles;
  logic [31:0]   clear_tiles;
  logic [31:0]   plane_tiles;
  logic [31:0]   raw_tiles;
  logic [31:0]   scratch;

  assign count_clear = write_control & xwdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_taken_q <= 1'b0;
      done_error_q <= 1'b0;
      cnt_tile_q   <= 1'b0;
      cnt_clear_q  <= 1'b0;
      cnt_plane_q  <= 1'b0;
      cnt_raw_q    <= 1'b0;
    end else begin
      done_taken_q <= done_taken;
      done_error_q <= done_error;
      cnt_tile_q   <= cnt_tile;
      cnt_clear_q  <= cnt_clear;
      cnt_plane_q  <= cnt_plane;
      cnt_raw_q    <= cnt_raw;
    end
  end

  // Each counter counts in four 8-bit parts. A part steps when every
  // part below it is all ones, which flags registered with the parts show
  // a cycle ahead, so no carry runs further than eight bits in a cycle.
  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] count_up;
  logic                count_reset;
  logic [31:0]         count [COUNTERS];

  // The clear is registered to keep the access decode off the counters'
  // reset, and the increments are delayed with it to keep their order.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_up    <= '0;
      count_reset <= 1'b0;
    end else begin
      count_up    <= {cnt_raw_q, cnt_plane_q, cnt_clear_q, cnt_tile_q, done_error_q, done_taken_q};
      count_reset <= count_clear;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [7:0] part [4];
    logic [2:0] part_full;
    logic [3:0] part_step;

    assign part_step = {&part_full[2:0], &part_full[1:0], part_full[0], 1'b1};

    // a clear in the same cycle wins over the increment
    always_ff @(posedge clk) begin
      if (rst | count_reset) begin
        for (int k = 0; k < 4; k++) begin
          part[k] <= 8'd0;
        end
        part_full <= '0;
      end else if (count_up[c]) begin
        for (int k = 0; k < 4; k++) begin
          if (part_step[k]) begin
            part[k] <= part[k] + 8'd1;
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (part_step[k]) begin
            part_full[k] <= part[k] == 8'hFE;
          end
        end
      end
    end

    assign count[c] = {part[3], part[2], part[1], part[0]};
  end

  assign commands    = count[0];
  assign errors      = count[1];
  assign tiles       = count[2];
  assign clear_tiles = count[3];
  assign plane_tiles = count[4];
  assign raw_tiles   = count[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else if (write_scratch) begin
      scratch <= xwdata;
    end
  end

  // ================================================================
  // Read mux
  // ================================================================

  always_comb begin
    case (xaddr)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_STATUS:      read_data = {28'd0, stat_queued, stat_busy, stat_walking};
      ADDR_COMMANDS:    read_data = commands;
      ADDR_ERRORS:      read_data = errors;
      ADDR_TILES:       read_data = tiles;
      ADDR_CLEAR_TILES: read_data = clear_tiles;
      ADDR_PLANE_TILES: read_data = plane_tiles;
      ADDR_RAW_TILES:   read_data = raw_tiles;
      ADDR_SCRATCH:     read_data = scratch;
      default:          read_data = 32'h0000_0000;
    endcase
  end

endmodule
