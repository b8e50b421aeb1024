// ----------------------------------------------------------------
// hzb_fetch.sv  Depth reads, tile queue and leaf ordering
// ----------------------------------------------------------------

module hzb_fetch
  import hzb_pkg::*;
#(
  parameter int EVAL_LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [31:0]              clear_value,

  input  logic                     cls_valid,
  input  logic [2:0]               cls_kind,
  input  logic [23:0]              cls_tile,
  input  logic                     cls_last,
  output logic                     tile_retire,
  output logic [1:0]               read_release,

  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic [31:0]              rd_addr,
  output logic                     rd_raw,

  input  logic                     beat_valid,
  output logic                     beat_ready,
  input  logic [511:0]             beat_data,
  input  logic                     beat_err,

  output logic [EVAL_LANES-1:0]    ev_valid,
  output logic [EVAL_LANES*96-1:0] ev_plane,
  input  logic [EVAL_LANES*64-1:0] ev_range,
  output logic                     red_valid,
  output logic                     red_first,
  output logic                     red_last,
  output logic [511:0]             red_beat,
  input  logic [63:0]              red_range,

  output logic                     leaf_valid,
  input  logic                     leaf_ready,
  output logic [63:0]              leaf_range,
  output logic                     leaf_present,
  output logic                     leaf_last,

  output logic                     tile_rd_err,
  output logic                     cnt_tile,
  output logic                     cnt_clear,
  output logic                     cnt_plane,
  output logic                     cnt_raw
);

  // Stage k of the result pipeline holds the tile that left the head k
  // cycles before. Evaluator ranges are taken at stage PIPE + 1 and the
  // leaf is formed at stage PIPE + 2.
  localparam int PIPE       = (EVAL_LATENCY > REDUCE_LATENCY) ? EVAL_LATENCY : REDUCE_LATENCY;
  localparam int STAGES     = PIPE + 2;
  localparam int EVAL_PAD   = PIPE - EVAL_LATENCY;
  localparam int RAW_STAGE  = 1 + REDUCE_LATENCY;
  localparam int RAW_DEPTH  = (PIPE - REDUCE_LATENCY) / 4 + 1;
  localparam int OUT_DEPTH  = STAGES + 2;

  localparam int QUEUE_BITS   = $clog2(TILE_QUEUE_DEPTH);
  localparam int REQUEST_BITS = $clog2(READ_QUEUE_DEPTH);
  localparam int OUT_BITS     = $clog2(OUT_DEPTH);
  localparam int RAW_BITS     = (RAW_DEPTH > 1) ? $clog2(RAW_DEPTH) : 1;
  localparam int CREDIT_BITS  = $clog2(OUT_DEPTH + 1);

  localparam logic [OUT_BITS-1:0]    OUT_LAST    = OUT_BITS'(OUT_DEPTH - 1);
  localparam logic [CREDIT_BITS-1:0] OUT_CREDITS = CREDIT_BITS'(OUT_DEPTH);
  localparam logic [RAW_BITS-1:0]    RAW_LAST    = RAW_BITS'(RAW_DEPTH - 1);

  // ================================================================
  // Classification counts
  // ================================================================

  logic cls_read;
  logic request_take;

  assign cls_read     = cls_valid & ~cls_kind[2] & (cls_kind[1] | cls_kind[0]);
  assign request_take = rd_valid & rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_tile     <= 1'b0;
      cnt_clear    <= 1'b0;
      cnt_plane    <= 1'b0;
      cnt_raw      <= 1'b0;
      read_release <= '0;
    end else begin
      cnt_tile     <= cls_valid & (cls_kind != KIND_ABSENT);
      cnt_clear    <= cls_valid & (cls_kind == KIND_CLEAR);
      cnt_plane    <= cls_valid & ((cls_kind == KIND_PLANE1) | (cls_kind == KIND_PLANE2));
      cnt_raw      <= cls_valid & (cls_kind == KIND_RAW);
      read_release <= {1'b0, cls_valid & ~cls_read} + {1'b0, request_take};
    end
  end

  // ================================================================
  // Read request queue
  // ================================================================

  logic [23:0]             request_tile [READ_QUEUE_DEPTH];
  logic                    request_raw  [READ_QUEUE_DEPTH];
  logic [REQUEST_BITS-1:0] request_write;
  logic [REQUEST_BITS-1:0] request_read;
  logic [REQUEST_BITS:0]   request_count;

  always_ff @(posedge clk) begin
    if (cls_read) begin
      request_tile[request_write] <= cls_tile;
      request_raw[request_write]  <= cls_kind == KIND_RAW;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_write <= '0;
      request_read  <= '0;
      request_count <= '0;
    end else begin
      request_write <= request_write + REQUEST_BITS'(cls_read);
      request_read  <= request_read + REQUEST_BITS'(request_take);
      request_count <= request_count + (REQUEST_BITS+1)'(cls_read) - (REQUEST_BITS+1)'(request_take);
    end
  end

  assign rd_valid = |request_count;
  assign rd_addr  = {request_tile[request_read], 8'h00};
  assign rd_raw   = request_raw[request_read];

  // ================================================================
  // Tile queue
  // ================================================================

  // Only the kind is stored. The walk's last entry is marked by its index,
  // because one walk at a time is in the queue.
  logic [2:0]            queue_kind [TILE_QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_any;
  logic                  last_pending;
  logic [QUEUE_BITS-1:0] last_index;
  logic                  fetch;

  logic                  head_valid;
  logic [2:0]            head_kind;
  logic                  head_read;
  logic                  head_two;
  logic                  head_raw;
  logic                  head_last;
  logic                  head_load;
  logic                  head_pop;

  always_ff @(posedge clk) begin
    if (cls_valid) begin
      queue_kind[queue_write] <= cls_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write  <= '0;
      queue_read   <= '0;
      queue_count  <= '0;
      queue_any    <= 1'b0;
      last_pending <= 1'b0;
      last_index   <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_BITS'(cls_valid);
      queue_read  <= queue_read + QUEUE_BITS'(fetch);
      if (cls_valid & ~fetch) begin
        queue_count <= queue_count + (QUEUE_BITS+1)'(1);
      end else if (fetch & ~cls_valid) begin
        queue_count <= queue_count - (QUEUE_BITS+1)'(1);
      end
      queue_any <= cls_valid | (fetch ? (queue_count != (QUEUE_BITS+1)'(1)) : queue_any);
      if (head_pop & head_last) begin
        last_pending <= 1'b0;
      end
      if (cls_valid & cls_last) begin
        last_pending <= 1'b1;
        last_index   <= queue_write;
      end
    end
  end

  // ================================================================
  // Queue read and look-ahead entries
  // ================================================================

  // The 512-entry read takes two cycles: the row of eight entries at the
  // read pointer is registered, then one entry of it goes to a small
  // look-ahead queue, from which the head is loaded and decoded. A fetch
  // holds a look-ahead credit until its entry moves to the head.
  localparam int AHEAD_DEPTH = 4;

  logic [2:0]                           fetch_row [8];
  logic [2:0]                           fetch_column;
  logic                                 fetch_last;
  logic                                 fetch_valid;

  logic [2:0]                           ahead_kind [AHEAD_DEPTH];
  logic                                 ahead_last [AHEAD_DEPTH];
  logic [$clog2(AHEAD_DEPTH)-1:0]       ahead_write;
  logic [$clog2(AHEAD_DEPTH)-1:0]       ahead_read;
  logic [$clog2(AHEAD_DEPTH+1)-1:0]     ahead_count;
  logic [$clog2(AHEAD_DEPTH+1)-1:0]     ahead_credits;
  logic [2:0]                           next_kind;

  assign fetch = queue_any & (|ahead_credits);

  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      fetch_row[column] <= queue_kind[{queue_read[QUEUE_BITS-1:3], 3'(column)}];
    end
    fetch_column <= queue_read[2:0];
    fetch_last   <= last_pending & (queue_read == last_index);
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      ahead_kind[ahead_write] <= fetch_row[fetch_column];
      ahead_last[ahead_write] <= fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid   <= 1'b0;
      ahead_write   <= '0;
      ahead_read    <= '0;
      ahead_count   <= '0;
      ahead_credits <= ($clog2(AHEAD_DEPTH+1))'(AHEAD_DEPTH);
    end else begin
      fetch_valid   <= fetch;
      ahead_write   <= ahead_write + ($clog2(AHEAD_DEPTH))'(fetch_valid);
      ahead_read    <= ahead_read + ($clog2(AHEAD_DEPTH))'(head_load);
      ahead_count   <= ahead_count + ($clog2(AHEAD_DEPTH+1))'(fetch_valid) - ($clog2(AHEAD_DEPTH+1))'(head_load);
      ahead_credits <= ahead_credits + ($clog2(AHEAD_DEPTH+1))'(head_load) - ($clog2(AHEAD_DEPTH+1))'(fetch);
    end
  end

  assign head_load = (|ahead_count) & (~head_valid | head_pop);
  assign next_kind = ahead_kind[ahead_read];

  // ================================================================
  // Head dispatch
  // ================================================================

  // With one evaluator lane a two-plane tile sends plane A in a first
  // cycle that leaves the beat in place, and plane B with the beat.
  logic                   split;
  logic                   head_half;
  logic [1:0]             raw_count;
  logic                   head_err;
  logic [CREDIT_BITS-1:0] out_credits;
  logic                   credit_ok;
  logic                   go;
  logic                   first_half;
  logic                   beat_take;
  logic                   tile_err;
  logic                   leaf_take;

  assign split      = (EVAL_LANES == 1) & head_two;
  assign go         = head_valid & credit_ok & (~head_read | beat_valid);
  assign beat_take  = beat_valid & beat_ready;
  assign first_half = go & split & ~head_half;
  assign head_pop   = go & ~first_half & (~head_raw | (raw_count == 2'd3));
  assign tile_err   = head_err | (beat_take & beat_err);
  assign leaf_take  = leaf_valid & leaf_ready;

  // beat_ready is a flop, so the port's R queue does not wait on the
  // credit and head logic. Its next value comes from the head that stays
  // or from the look-ahead entry that replaces it, and the credit flag is
  // formed without the credit sum, so a beat in this cycle selects late.
  logic                   next_read;
  logic                   next_last;
  logic                   next_wants_beat;
  logic                   stay_wants_beat;
  logic                   credit_ok_next;

  assign next_read       = ~next_kind[2] & (next_kind[1] | next_kind[0]);
  assign next_last       = ahead_last[ahead_read];
  assign next_wants_beat = (|ahead_count) & next_read & ~((EVAL_LANES == 1) & (next_kind == KIND_PLANE2));
  assign stay_wants_beat = head_valid & head_read & ~(split & ~head_half & ~first_half);
  assign credit_ok_next  = leaf_take | (head_pop ? (out_credits != CREDIT_BITS'(1)) : credit_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_kind  <= KIND_ABSENT;
      head_read  <= 1'b0;
      head_two   <= 1'b0;
      head_raw   <= 1'b0;
      head_last  <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
      head_kind  <= next_kind;
      head_read  <= next_read;
      head_two   <= next_kind == KIND_PLANE2;
      head_raw   <= next_kind == KIND_RAW;
      head_last  <= next_last;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_half   <= 1'b0;
      out_credits <= OUT_CREDITS;
      credit_ok   <= 1'b1;
      beat_ready  <= 1'b0;
    end else begin
      head_half   <= ~head_pop & (head_half | first_half);
      out_credits <= out_credits + CREDIT_BITS'(leaf_take) - CREDIT_BITS'(head_pop);
      credit_ok   <= credit_ok_next;
      beat_ready  <= credit_ok_next & ((head_pop | ~head_valid) ? next_wants_beat : stay_wants_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_count <= '0;
      head_err  <= 1'b0;
    end else if (head_pop) begin
      raw_count <= '0;
      head_err  <= 1'b0;
    end else if (beat_take) begin
      raw_count <= raw_count + 2'd1;
      head_err  <= tile_err;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_retire <= 1'b0;
      tile_rd_err <= 1'b0;
    end else begin
      tile_retire <= head_pop;
      tile_rd_err <= head_pop & head_read & tile_err;
    end
  end

  // ================================================================
  // Beat steering
  // ================================================================

  logic         steer_load;
  logic         steer_clk;
  logic [511:0] steer;

  assign steer_load = go & head_read;

  hzb_clock_gate u_steer_gate (
    .clk     (clk),
    .en      (steer_load | rst),
    .test_en (scan_en),
    .gclk    (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    steer[511:96] <= beat_data[511:96];
    steer[95:0]   <= (split & head_half) ? beat_data[191:96] : beat_data[95:0];
  end

  logic [EVAL_LANES-1:0] lane_go;

  assign lane_go[0] = go & head_read & ~head_raw;

  if (EVAL_LANES > 1) begin : g_lane1_go
    assign lane_go[1] = go & head_two;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid  <= '0;
      red_valid <= 1'b0;
      red_first <= 1'b0;
      red_last  <= 1'b0;
    end else begin
      ev_valid  <= lane_go;
      red_valid <= go & head_raw;
      red_first <= raw_count == 2'd0;
      red_last  <= raw_count == 2'd3;
    end
  end

  assign ev_plane = steer[EVAL_LANES*96-1:0];
  assign red_beat = steer;

  // ================================================================
  // Result pipeline
  // ================================================================

  logic       result_valid [1:STAGES];
  logic [2:0] result_kind  [1:STAGES];
  logic       result_last  [1:STAGES];
  logic       result_first [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        result_valid[stage] <= 1'b0;
        result_first[stage] <= 1'b0;
      end
    end else begin
      result_valid[1] <= head_pop;
      result_first[1] <= first_half;
      for (int stage = 2; stage <= STAGES; stage++) begin
        result_valid[stage] <= result_valid[stage-1];
        result_first[stage] <= result_first[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_kind[1] <= (head_read & tile_err) ? KIND_ERROR : head_kind;
    result_last[1] <= head_last;
    for (int stage = 2; stage <= STAGES; stage++) begin
      result_kind[stage] <= result_kind[stage-1];
      result_last[stage] <= result_last[stage-1];
    end
  end

  // ================================================================
  // Range capture
  // ================================================================

  logic [EVAL_LANES*64-1:0] eval_late;

  if (EVAL_PAD > 0) begin : g_eval_pad
    logic [EVAL_LANES*64-1:0] eval_delay [EVAL_PAD];
    always_ff @(posedge clk) begin
      eval_delay[0] <= ev_range;
      for (int stage = 1; stage < EVAL_PAD; stage++) begin
        eval_delay[stage] <= eval_delay[stage-1];
      end
    end
    assign eval_late = eval_delay[EVAL_PAD-1];
  end else begin : g_eval_direct
    assign eval_late = ev_range;
  end

  // The two-plane compares are made here, so the leaf stage only selects
  logic        take_plane;
  logic [63:0] next_a;
  logic [63:0] next_b;
  logic [63:0] range_a;
  logic [63:0] range_b;
  logic        a_hi_larger;
  logic        a_lo_smaller;

  // kind flags of stage STAGES - 1, decoded a stage early
  always_ff @(posedge clk) begin
    if (rst) begin
      take_plane <= 1'b0;
    end else begin
      take_plane <= result_valid[STAGES-2] & ((result_kind[STAGES-2] == KIND_PLANE1) | (result_kind[STAGES-2] == KIND_PLANE2));
    end
  end

  if (EVAL_LANES > 1) begin : g_two_lanes
    assign next_a = eval_late[63:0];
    assign next_b = eval_late[127:64];
  end else begin : g_one_lane
    logic [63:0] range_first;
    logic        second_plane;
    always_ff @(posedge clk) begin
      if (result_first[STAGES-1]) begin
        range_first <= eval_late[63:0];
      end
    end
    always_ff @(posedge clk) begin
      if (rst) begin
        second_plane <= 1'b0;
      end else begin
        second_plane <= result_kind[STAGES-2] == KIND_PLANE2;
      end
    end
    assign next_a = second_plane ? range_first : eval_late[63:0];
    assign next_b = eval_late[63:0];
  end

  always_ff @(posedge clk) begin
    if (take_plane) begin
      range_a      <= next_a;
      range_b      <= next_b;
      a_hi_larger  <= next_a[63:32] > next_b[63:32];
      a_lo_smaller <= next_a[31:0] < next_b[31:0];
    end
  end

  // Raw tiles leave the head at least four cycles apart, so a few
  // registers in turn hold raw ranges from arrival until the leaf is formed.
  logic                take_raw;
  logic                use_raw;
  logic [RAW_BITS-1:0] raw_write;
  logic [RAW_BITS-1:0] raw_read;
  logic [63:0]         raw_hold [2**RAW_BITS];
  logic [63:0]         range_raw;

  assign take_raw  = result_valid[RAW_STAGE] & (result_kind[RAW_STAGE] == KIND_RAW);
  assign use_raw   = result_valid[STAGES] & (result_kind[STAGES] == KIND_RAW);
  assign range_raw = raw_hold[raw_read];

  for (genvar entry = 0; entry < RAW_DEPTH; entry++) begin : g_raw
    logic [63:0] entry_range;

    always_ff @(posedge clk) begin
      if (take_raw & (raw_write == RAW_BITS'(entry))) begin
        entry_range <= red_range;
      end
    end

    assign raw_hold[entry] = entry_range;
  end

  for (genvar entry = RAW_DEPTH; entry < 2**RAW_BITS; entry++) begin : g_raw_unused
    assign raw_hold[entry] = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_write <= '0;
      raw_read  <= '0;
    end else begin
      if (take_raw) begin
        raw_write <= (raw_write == RAW_LAST) ? '0 : raw_write + RAW_BITS'(1);
      end
      if (use_raw) begin
        raw_read <= (raw_read == RAW_LAST) ? '0 : raw_read + RAW_BITS'(1);
      end
    end
  end

  // ================================================================
  // Leaf range
  // ================================================================

  // clear_value is stable for the whole walk, so its clamp is registered
  // freely and is ready long before the first leaf.
  logic        clear_nan;
  logic        clear_one;
  logic [31:0] clear_lo;
  logic [31:0] clear_hi;
  logic [63:0] clear_range;

  assign clear_nan = (&clear_value[30:23]) & (|clear_value[22:0]);
  assign clear_one = clear_value[30:0] >= FP_ONE[30:0];
  assign clear_lo  = (clear_nan | clear_value[31]) ? FP_ZERO : (clear_one ? FP_ONE : clear_value);
  assign clear_hi  = clear_nan ? FP_ONE : clear_lo;

  always_ff @(posedge clk) begin
    clear_range <= {clear_hi, clear_lo};
  end

  logic [2:0]  final_kind;
  logic [31:0] two_hi;
  logic [31:0] two_lo;
  logic [63:0] final_range;
  logic [65:0] final_leaf;

  assign final_kind = result_kind[STAGES];
  assign two_hi     = a_hi_larger ? range_a[63:32] : range_b[63:32];
  assign two_lo     = a_lo_smaller ? range_a[31:0] : range_b[31:0];

  always_comb begin
    case (final_kind)
      KIND_CLEAR:  final_range = clear_range;
      KIND_PLANE1: final_range = range_a;
      KIND_PLANE2: final_range = {two_hi, two_lo};
      KIND_RAW:    final_range = range_raw;
      KIND_ABSENT: final_range = '0;
      default:     final_range = {FP_ONE, FP_ZERO};
    endcase
  end

  assign final_leaf = {result_last[STAGES], final_kind != KIND_ABSENT, final_range};

  // ================================================================
  // Output queue
  // ================================================================

  // Dispatch takes one credit per tile, so the queue has room for every
  // leaf already in the result pipeline.
  logic [65:0]         out_leaf [2**OUT_BITS];
  logic [OUT_BITS-1:0] out_write;
  logic [OUT_BITS-1:0] out_read;
  logic [OUT_BITS:0]   out_count;
  logic                out_push;

  assign out_push = result_valid[STAGES];

  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_out
    logic        entry_clk;
    logic [65:0] entry_leaf;

    hzb_clock_gate u_gate (
      .clk     (clk),
      .en      ((out_push & (out_write == OUT_BITS'(entry))) | rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_leaf <= final_leaf;
    end

    assign out_leaf[entry] = entry_leaf;
  end

  for (genvar entry = OUT_DEPTH; entry < 2**OUT_BITS; entry++) begin : g_out_unused
    assign out_leaf[entry] = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write <= '0;
      out_read  <= '0;
      out_count <= '0;
    end else begin
      if (out_push) begin
        out_write <= (out_write == OUT_LAST) ? '0 : out_write + OUT_BITS'(1);
      end
      if (leaf_take) begin
        out_read <= (out_read == OUT_LAST) ? '0 : out_read + OUT_BITS'(1);
      end
      out_count <= out_count + (OUT_BITS+1)'(out_push) - (OUT_BITS+1)'(leaf_take);
    end
  end

  assign leaf_valid   = |out_count;
  assign leaf_range   = out_leaf[out_read][63:0];
  assign leaf_present = out_leaf[out_read][64];
  assign leaf_last    = out_leaf[out_read][65];

endmodule
