// ----------------------------------------------------------------
// hzb_reducer.sv  Raw tile min/max reducer
// ----------------------------------------------------------------

module hzb_reducer
  import hzb_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [511:0]  in_beat,
  output logic [63:0]   out_range
);

  localparam int LANES  = 16;
  localparam int STAGES = 6;

  if (REDUCE_LATENCY != STAGES) begin : g_latency_check
    $error("hzb_reducer has %0d stages but REDUCE_LATENCY is %0d", STAGES, REDUCE_LATENCY);
  end

  // ----------------------------------------------------------------
  // Ordered keys and clamps
  // ----------------------------------------------------------------

  function automatic logic [31:0] order_key(input logic [31:0] word);
    return word ^ {1'b1, {31{word[31]}}};
  endfunction

  function automatic logic [31:0] key_word(input logic [31:0] key);
    return key ^ {1'b1, {31{~key[31]}}};
  endfunction

  // Written out as a balanced tree, which maps shallower than the
  // plain operator
  function automatic logic below(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] less;
    logic [31:0] equal;

    less  = ~a & b;
    equal = ~(a ^ b);
    for (int width = 1; width < 32; width = 2 * width) begin
      for (int i = 0; i < 32; i += 2 * width) begin
        less[i]  = less[i+width] | (equal[i+width] & less[i]);
        equal[i] = equal[i+width] & equal[i];
      end
    end
    return less[0];
  endfunction

  function automatic logic [31:0] lesser(input logic [31:0] a, input logic [31:0] b);
    return below(a, b) ? a : b;
  endfunction

  function automatic logic [31:0] greater(input logic [31:0] a, input logic [31:0] b);
    return below(b, a) ? a : b;
  endfunction

  function automatic logic [31:0] clamp(input logic [31:0] value, input logic nan_high);
    logic        is_nan;
    logic [31:0] result;

    is_nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
    if (is_nan) begin
      result = nan_high ? FP_ONE : FP_ZERO;
    end else if (value[31]) begin
      result = FP_ZERO;
    end else if (value[30:23] >= FP_ONE[30:23]) begin
      result = FP_ONE;
    end else begin
      result = value;
    end
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------

  // done[0] marks finished lanes, done[k] a finished tree level k
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [3:0]  done;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
      done       <= '0;
    end else begin
      beat_valid <= in_valid;
      beat_first <= in_valid && in_first;
      beat_last  <= in_valid && in_last;
      done       <= {done[2:0], beat_last};
    end
  end

  // ----------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------

  logic beat_clk;
  logic lane_clk;
  logic tree1_clk;
  logic tree2_clk;
  logic tree3_clk;
  logic out_clk;

  hzb_clock_gate u_gate_beat (
    .clk     (clk),
    .en      (in_valid | rst),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  hzb_clock_gate u_gate_lane (
    .clk     (clk),
    .en      (beat_valid | rst),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  hzb_clock_gate u_gate_tree1 (
    .clk     (clk),
    .en      (done[0] | rst),
    .test_en (scan_en),
    .gclk    (tree1_clk)
  );

  hzb_clock_gate u_gate_tree2 (
    .clk     (clk),
    .en      (done[1] | rst),
    .test_en (scan_en),
    .gclk    (tree2_clk)
  );

  hzb_clock_gate u_gate_tree3 (
    .clk     (clk),
    .en      (done[2] | rst),
    .test_en (scan_en),
    .gclk    (tree3_clk)
  );

  hzb_clock_gate u_gate_out (
    .clk     (clk),
    .en      (done[3] | rst),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  // ----------------------------------------------------------------
  // Beat register and lane accumulators
  // ----------------------------------------------------------------

  logic [LANES-1:0][31:0] beat_key;
  logic [LANES-1:0][31:0] lane_min;
  logic [LANES-1:0][31:0] lane_max;

  always_ff @(posedge beat_clk) begin
    for (int i = 0; i < LANES; i++) begin
      beat_key[i] <= order_key(in_beat[32*i +: 32]);
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (beat_first || below(beat_key[i], lane_min[i])) begin
        lane_min[i] <= beat_key[i];
      end
      if (beat_first || below(lane_max[i], beat_key[i])) begin
        lane_max[i] <= beat_key[i];
      end
    end
  end

  // ----------------------------------------------------------------
  // Trees
  // ----------------------------------------------------------------

  logic [7:0][31:0] tree1_min;
  logic [7:0][31:0] tree1_max;
  logic [3:0][31:0] tree2_min;
  logic [3:0][31:0] tree2_max;
  logic [1:0][31:0] tree3_min;
  logic [1:0][31:0] tree3_max;

  always_ff @(posedge tree1_clk) begin
    for (int i = 0; i < 8; i++) begin
      tree1_min[i] <= lesser(lane_min[2*i], lane_min[2*i+1]);
      tree1_max[i] <= greater(lane_max[2*i], lane_max[2*i+1]);
    end
  end

  always_ff @(posedge tree2_clk) begin
    for (int i = 0; i < 4; i++) begin
      tree2_min[i] <= lesser(tree1_min[2*i], tree1_min[2*i+1]);
      tree2_max[i] <= greater(tree1_max[2*i], tree1_max[2*i+1]);
    end
  end

  always_ff @(posedge tree3_clk) begin
    for (int i = 0; i < 2; i++) begin
      tree3_min[i] <= lesser(tree2_min[2*i], tree2_min[2*i+1]);
      tree3_max[i] <= greater(tree2_max[2*i], tree2_max[2*i+1]);
    end
  end

  // ----------------------------------------------------------------
  // Last level and clamp
  // ----------------------------------------------------------------

  // Both candidates are clamped while their keys are compared
  logic [31:0] out_low;
  logic [31:0] out_high;

  always_ff @(posedge out_clk) begin
    if (below(tree3_min[0], tree3_min[1])) begin
      out_low <= clamp(key_word(tree3_min[0]), 1'b0);
    end else begin
      out_low <= clamp(key_word(tree3_min[1]), 1'b0);
    end
    if (below(tree3_max[1], tree3_max[0])) begin
      out_high <= clamp(key_word(tree3_max[0]), 1'b1);
    end else begin
      out_high <= clamp(key_word(tree3_max[1]), 1'b1);
    end
  end

  assign out_range = {out_high, out_low};

endmodule
