// ----------------------------------------------------------------
// b1_rule.sv  Decision step of the command unit against the rule
// ----------------------------------------------------------------

// Every register of the unit starts free, with the preparation at its
// last step, so the one checked cycle covers every value of the bases
// and range ends that the decision reads.
module b1_rule
  import b1_rule_pkg::*;
(
  input logic          clk,
  input logic          rst,
  input logic          rop_cmd_valid,
  input logic [127:0]  rop_cmd_desc,
  input logic          rop_done_ready,
  input logic          walk_end,
  input logic          rd_err,
  input logic          wr_issue,
  input logic          wr_issue_slot,
  input logic          b_valid,
  input logic          b_slot,
  input logic          b_err
);

  logic          rop_cmd_ready;
  logic          rop_done_valid;
  logic [7:0]    rop_done_status;
  logic          walk_start;
  logic          walk_slot;
  logic [19:0]   depth_base;
  logic [25:0]   meta_base;
  logic [11:0]   width_m1;
  logic [11:0]   height_m1;
  logic [31:0]   clear_value;
  logic [223:0]  level_base;
  logic          stat_walking;
  logic          stat_busy;
  logic [1:0]    stat_queued;
  logic          done_taken;
  logic          done_error;

  hzb_cmd dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .rop_cmd_valid   (rop_cmd_valid),
    .rop_cmd_ready   (rop_cmd_ready),
    .rop_cmd_desc    (rop_cmd_desc),
    .rop_done_valid  (rop_done_valid),
    .rop_done_ready  (rop_done_ready),
    .rop_done_status (rop_done_status),
    .walk_start      (walk_start),
    .walk_slot       (walk_slot),
    .walk_end        (walk_end),
    .depth_base      (depth_base),
    .meta_base       (meta_base),
    .width_m1        (width_m1),
    .height_m1       (height_m1),
    .clear_value     (clear_value),
    .level_base      (level_base),
    .rd_err          (rd_err),
    .wr_issue        (wr_issue),
    .wr_issue_slot   (wr_issue_slot),
    .b_valid         (b_valid),
    .b_slot          (b_slot),
    .b_err           (b_err),
    .stat_walking    (stat_walking),
    .stat_busy       (stat_busy),
    .stat_queued     (stat_queued),
    .done_taken      (done_taken),
    .done_error      (done_error)
  );

  // Registered bases and ends in bytes
  ranges_t  ranges;
  verdict_t verdict;
  logic     reject_expected;

  always_comb begin
    ranges.depth_start = 34'(dut.depth_base) * 34'd4096;
    ranges.depth_end   = 34'(dut.depth_end) * 34'd4096;
    ranges.meta_start  = 34'(dut.meta_base) * 34'd64;
    ranges.meta_end    = 34'(dut.meta_end) * 34'd64;
    ranges.pyr_start   = 34'(dut.pyr_base) * 34'd4096;
    ranges.pyr_end     = 34'(dut.pyr_end) * 34'd64;
    verdict            = rule(ranges);
    reject_expected    = |verdict;
  end

  // First cycle at the last preparation step
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (dut.prep_busy && dut.prep_step == 5'd16);
    end
    if (first) begin
      rule_reject: assert (dut.prep_reject == reject_expected);
      rule_walk:   assert (dut.prep_walk == !reject_expected);
    end
  end

endmodule
