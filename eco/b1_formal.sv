// ----------------------------------------------------------------
// b1_formal.sv  Rejection rule proof of the command unit
// ----------------------------------------------------------------

// ================================================================
// Rejection rule in bytes
// ================================================================

package b1_rule_pkg;

  localparam logic [33:0] SPACE_END = 34'h1_0000_0000;

  typedef struct packed {
    logic [9:0] blocks_x;
    logic [9:0] blocks_y;
    logic [9:0] level4_x;
    logic [9:0] level4_y;
    logic [9:0] level5_x;
    logic [9:0] level5_y;
    logic [9:0] level6_x;
    logic [9:0] level6_y;
  } counts_t;

  typedef struct packed {
    logic [19:0] blocks;
    logic [19:0] level4;
    logic [19:0] level5;
    logic [19:0] level6;
  } products_t;

  typedef struct packed {
    logic [33:0] depth_start;
    logic [33:0] depth_end;
    logic [33:0] meta_start;
    logic [33:0] meta_end;
    logic [33:0] pyr_start;
    logic [33:0] pyr_end;
  } ranges_t;

  typedef struct packed {
    logic depth_over;
    logic meta_over;
    logic pyr_over;
    logic depth_overlap;
    logic meta_overlap;
  } verdict_t;

  // ceil(value / 2^shift)
  function automatic logic [33:0] ceil_shift(input logic [33:0] value, input int shift);
    return (value + (34'd1 << shift) - 34'd1) >> shift;
  endfunction

  // Rows low to high of the shift-and-add product of two counts. The
  // multiply task proves the whole sum equal to the product.
  function automatic logic [19:0] rows(input logic [9:0] a, input logic [9:0] b, input int low, input int high);
    logic [19:0] sum;

    sum = 20'd0;
    for (int row = low; row <= high; row++) begin
      sum = sum + (b[row] ? (20'(a) << row) : 20'd0);
    end
    return sum;
  endfunction

  function automatic logic [19:0] product(input logic [9:0] a, input logic [9:0] b);
    return rows(a, b, 0, 9);
  endfunction

  // W and H up to 4096 tiles, so every count of blocks fits ten bits
  function automatic counts_t descriptor_counts(input logic [89:0] fields);
    logic [33:0] width;
    logic [33:0] height;
    counts_t     counts;

    width           = 34'(fields[77:66]) + 34'd1;
    height          = 34'(fields[89:78]) + 34'd1;
    counts.blocks_x = 10'(ceil_shift(width, 3));
    counts.blocks_y = 10'(ceil_shift(height, 3));
    counts.level4_x = 10'(ceil_shift(34'(counts.blocks_x), 1));
    counts.level4_y = 10'(ceil_shift(34'(counts.blocks_y), 1));
    counts.level5_x = 10'(ceil_shift(34'(counts.blocks_x), 2));
    counts.level5_y = 10'(ceil_shift(34'(counts.blocks_y), 2));
    counts.level6_x = 10'(ceil_shift(34'(counts.blocks_x), 3));
    counts.level6_y = 10'(ceil_shift(34'(counts.blocks_y), 3));
    return counts;
  endfunction

  function automatic products_t count_products(input counts_t counts);
    products_t products;

    products.blocks = product(counts.blocks_x, counts.blocks_y);
    products.level4 = product(counts.level4_x, counts.level4_y);
    products.level5 = product(counts.level5_x, counts.level5_y);
    products.level6 = product(counts.level6_x, counts.level6_y);
    return products;
  endfunction

  // sizes of levels 0 to 6 in bytes, 64 ceil(8 N(L) / 64)
  function automatic logic [6:0][33:0] level_sizes(input products_t products);
    logic [33:0]      blocks;
    logic [33:0]      nodes [7];
    logic [6:0][33:0] sizes;

    blocks   = 34'(products.blocks);
    nodes[0] = 34'd64 * blocks;
    nodes[1] = 34'd16 * blocks;
    nodes[2] = 34'd4 * blocks;
    nodes[3] = blocks;
    nodes[4] = 34'(products.level4);
    nodes[5] = 34'(products.level5);
    nodes[6] = 34'(products.level6);

    for (int level = 0; level < 7; level++) begin
      sizes[level] = 34'd64 * ceil_shift(34'd8 * nodes[level], 6);
    end
    return sizes;
  endfunction

  // OFF(0) to OFF(7) of the pyramid
  function automatic logic [7:0][33:0] level_offsets(input products_t products);
    logic [6:0][33:0] sizes;
    logic [7:0][33:0] offsets;

    sizes      = level_sizes(products);
    offsets[0] = 34'd0;
    for (int level = 0; level < 7; level++) begin
      offsets[level + 1] = offsets[level] + sizes[level];
    end
    return offsets;
  endfunction

  function automatic ranges_t descriptor_ranges(input logic [89:0] fields, input products_t products);
    logic [33:0]      blocks;
    logic [7:0][33:0] offsets;
    ranges_t          ranges;

    blocks  = 34'(products.blocks);
    offsets = level_offsets(products);

    ranges.depth_start = 34'(fields[19:0]) * 34'd4096;
    ranges.depth_end   = ranges.depth_start + 34'd16384 * blocks;
    ranges.meta_start  = 34'(fields[45:20]) * 34'd64;
    ranges.meta_end    = ranges.meta_start + 34'd64 * ceil_shift(blocks, 1);
    ranges.pyr_start   = 34'(fields[65:46]) * 34'd4096;
    ranges.pyr_end     = ranges.pyr_start + offsets[7];
    return ranges;
  endfunction

  // half-open ranges [a_start, a_end) and [b_start, b_end)
  function automatic logic overlap(input logic [33:0] a_start, input logic [33:0] a_end,
                                   input logic [33:0] b_start, input logic [33:0] b_end);
    return (a_start < b_end) && (b_start < a_end);
  endfunction

  function automatic verdict_t rule(input ranges_t ranges);
    verdict_t verdict;

    verdict.depth_over    = ranges.depth_end > SPACE_END;
    verdict.meta_over     = ranges.meta_end > SPACE_END;
    verdict.pyr_over      = ranges.pyr_end > SPACE_END;
    verdict.depth_overlap = overlap(ranges.pyr_start, ranges.pyr_end, ranges.depth_start, ranges.depth_end);
    verdict.meta_overlap  = overlap(ranges.pyr_start, ranges.pyr_end, ranges.meta_start, ranges.meta_end);
    return verdict;
  endfunction

endpackage

// ================================================================
// Shift-and-add product against multiplication
// ================================================================

module b1_multiply
  import b1_rule_pkg::*;
(
  input logic [9:0] a,
  input logic [9:0] b
);

  always_comb begin
    assume (a <= 10'd512);
    assume (b <= 10'd512);
    multiply_lemma: assert (product(a, b) == 20'(a) * 20'(b));
  end

endmodule

// ================================================================
// Kit clock gate
// ================================================================
// Same function as the kit's Liberty and Verilog views: a latch open
// while CLK is low takes ENA | SE, and GCLK is CLK and the latch.

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// ================================================================
// Harness
// ================================================================
// Lemmas checked in one task are assumed in the next: B1_DECISION
// assumes the fields and products and cuts the multiplier.

module b1_formal
  import b1_rule_pkg::*;
(
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic         rop_cmd_valid,
  input logic [127:0] rop_cmd_desc,
  input logic         rop_done_ready,
  input logic         walk_end,
  input logic         rd_err,
  input logic         wr_issue,
  input logic         wr_issue_slot,
  input logic         b_valid,
  input logic         b_slot,
  input logic         b_err,
  input logic [89:0]  any_fields,
  input logic [79:0]  any_products
);

  logic         rop_cmd_ready;
  logic         rop_done_valid;
  logic [7:0]   rop_done_status;
  logic         walk_start;
  logic         walk_slot;
  logic [19:0]  depth_base;
  logic [25:0]  meta_base;
  logic [11:0]  width_m1;
  logic [11:0]  height_m1;
  logic [31:0]  clear_value;
  logic [223:0] level_base;
  logic         stat_walking;
  logic         stat_busy;
  logic [1:0]   stat_queued;
  logic         done_taken;
  logic         done_error;

  hzb_cmd dut (.*);

  // ================================================================
  // Assumptions
  // ================================================================
  // Reset in the first cycle, the scan enable off, every other input
  // free in every cycle.

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    assume (!scan_en);
  end

  // ================================================================
  // Accepted descriptors in order
  // ================================================================

  logic [89:0] accepted_zero;
  logic [89:0] accepted_one;
  logic        push_index;
  logic        prep_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_index <= 1'b0;
      prep_index <= 1'b0;
    end else begin
      if (rop_cmd_valid & rop_cmd_ready) begin
        push_index <= ~push_index;
      end
      if (dut.prep_last) begin
        prep_index <= ~prep_index;
      end
    end
    if (!rst && rop_cmd_valid && rop_cmd_ready && !push_index) begin
      accepted_zero <= rop_cmd_desc[89:0];
    end
    if (!rst && rop_cmd_valid && rop_cmd_ready && push_index) begin
      accepted_one <= rop_cmd_desc[89:0];
    end
  end

  // ================================================================
  // Descriptor under preparation
  // ================================================================
  // The descriptor is kept from the start of its preparation. The
  // decision task takes any fields and any products within their bounds
  // instead, so that it meets neither the slots nor a multiplier; the
  // products task proves that the real ones are those of the accepted
  // descriptor and within the bounds.

  logic [89:0]      next_fields;
  logic [89:0]      prepared;
  counts_t          counts;
  products_t        products;
  logic [6:0][33:0] sizes;
  logic [7:0][33:0] offsets;
  ranges_t          ranges;
  verdict_t         verdict;
  logic             reject_expected;

`ifdef B1_DECISION
  assign next_fields = any_fields;

  always_ff @(posedge clk) begin
    if (dut.prep_go) begin
      products <= any_products;
    end
  end
`else
  assign next_fields = prep_index ? accepted_one : accepted_zero;
  assign products    = count_products(counts);
`endif

  always_ff @(posedge clk) begin
    if (dut.prep_go) begin
      prepared <= next_fields;
      counts   <= descriptor_counts(next_fields);
    end
  end

  assign sizes   = level_sizes(products);
  assign offsets = level_offsets(products);
  assign ranges  = descriptor_ranges(prepared, products);

  assign verdict         = rule(ranges);
  assign reject_expected = |verdict;

  logic       busy;
  logic [4:0] step;

  assign busy = started && dut.prep_busy;
  assign step = dut.prep_step;

  // ================================================================
  // Fields, operands and products
  // ================================================================
  // Operands of the shared multiplier and its pipeline, row by row of the
  // shift-and-add product. The operands of step 2 are the block counts,
  // of steps 3 and 4 those of levels 4 and 5, and of later steps those of
  // level 6; stage k of the pipeline holds the operands of k steps before.

  function automatic logic [19:0] step_operands(input counts_t counts, input logic [4:0] operand_step);
    case (operand_step)
      5'd2:    return {counts.blocks_x, counts.blocks_y};
      5'd3:    return {counts.level4_x, counts.level4_y};
      5'd4:    return {counts.level5_x, counts.level5_y};
      default: return {counts.level6_x, counts.level6_y};
    endcase
  endfunction

  logic [19:0] operands [5];

  always_comb begin
    for (int stage = 0; stage < 5; stage++) begin
      operands[stage] = step_operands(counts, step - 5'(stage));
    end
  end

  logic [19:0] product_expected;
  logic        product_step;

  always_comb begin
    product_step = busy;
    case (step)
      5'd6:    product_expected = products.blocks;
      5'd7:    product_expected = products.level4;
      5'd8:    product_expected = products.level5;
      5'd9:    product_expected = products.level6;
      default: begin
        product_expected = 20'd0;
        product_step     = 1'b0;
      end
    endcase
  end

`ifdef B1_DECISION
  always_comb begin
    if (busy) begin
      prepared_fields: assume ({dut.height_m1, dut.width_m1, dut.pyr_base, dut.meta_base, dut.depth_base}
                               == prepared);
    end
    if (product_step) begin
      product_lemma: assume (20'(dut.mul_product) == product_expected);
    end
    if (busy) begin
      product_bounds: assume (products.blocks <= 20'd262144 && products.level4 <= 20'd65536
                              && products.level5 <= 20'd16384 && products.level6 <= 20'd4096);
    end
  end
`else
  always_comb begin
    if (busy) begin
      prepared_fields: assert ({dut.height_m1, dut.width_m1, dut.pyr_base, dut.meta_base, dut.depth_base}
                               == prepared);
      count_range:     assert (counts.blocks_x <= 10'd512 && counts.blocks_y <= 10'd512);
      product_bounds:  assert (products.blocks <= 20'd262144 && products.level4 <= 20'd65536
                               && products.level5 <= 20'd16384 && products.level6 <= 20'd4096);
    end

    if (busy && step >= 5'd2) begin
      operands_lemma: assert ({dut.mul_a, dut.mul_b} == operands[0]);
    end
    if (busy && step >= 5'd4) begin
      stage_pairs: assert (20'(dut.mul_pair[0]) == rows(operands[2][19:10], operands[2][9:0], 0, 3)
                           && 20'(dut.mul_pair[1]) == rows(operands[2][19:10], operands[2][9:0], 4, 7) >> 4
                           && 20'(dut.mul_last) == rows(operands[2][19:10], operands[2][9:0], 8, 9) >> 8);
    end
    if (busy && step >= 5'd5) begin
      stage_four: assert (20'(dut.mul_four) == rows(operands[3][19:10], operands[3][9:0], 0, 7)
                          && 20'(dut.mul_last_late) == rows(operands[3][19:10], operands[3][9:0], 8, 9) >> 8);
    end
    if (busy && step >= 5'd6) begin
      stage_product: assert (20'(dut.mul_product) == product(operands[4][19:10], operands[4][9:0]));
    end

    if (product_step) begin
      product_lemma: assert (20'(dut.mul_product) == product_expected);
    end
  end

  for (genvar part = 0; part < 5; part++) begin : g_part
    always_comb begin
      if (busy && step >= 5'd3) begin
        stage_parts: assert (20'(dut.mul_part[part])
                             == rows(operands[1][19:10], operands[1][9:0], 2 * part, 2 * part + 1) >> (2 * part));
      end
    end
  end
`endif

  // ================================================================
  // Sizes, ends and decision
  // ================================================================
  // Each lemma holds from the step after its register loads. Units of
  // the registers are turned into bytes on the rule's side.

`ifdef B1_DECISION
  // The offset register is compared modulo 2^28, so that no step of the
  // sum has to bound the pyramid; each offset is bounded on the rule's
  // side instead, by OFF(7) of the largest surface.
  localparam logic [33:0] PYRAMID_MAX = 34'h0_0AAA_8000;

  always_comb begin
    if (busy && step >= 5'd7) begin
      blocks_lemma: assert (20'(dut.nb) == products.blocks);
    end
    if (busy && step >= 5'd9) begin
      depth_end_lemma: assert (34'(dut.depth_end) * 34'd4096 == ranges.depth_end);
    end
    if (busy && step >= 5'd10) begin
      meta_end_lemma: assert (34'(dut.meta_end) * 34'd64 == ranges.meta_end);
    end
    if (busy && step == 5'd16) begin
      pyr_end_lemma: assert (34'(dut.pyr_end) * 34'd64 == ranges.pyr_end);
    end

    if (started && dut.prep_last) begin
      reject_decision: assert (!reject_expected || (dut.prep_reject && !dut.prep_walk));
      accept_decision: assert (reject_expected || (dut.prep_walk && !dut.prep_reject));
    end
  end

  for (genvar level = 0; level < 8; level++) begin : g_offset
    always_comb begin
      if (busy) begin
        offset_bound: assert (offsets[level] <= PYRAMID_MAX);
      end
      if (busy && step == 5'(level + 8)) begin
        offset_lemma:  assert ({dut.off_sum, 6'b000000} == 28'(offsets[level]));
        pyr_sum_lemma: assert (34'(dut.pyr_sum) * 34'd64 == ranges.pyr_start + offsets[level]);
      end
    end
  end

  for (genvar level = 0; level < 7; level++) begin : g_level
    always_comb begin
      if (busy && step == 5'(level + 8)) begin
        size_lemma: assert (34'(dut.off_add) * 34'd64 == sizes[level]);
      end
      if (busy && step >= 5'(level + 9)) begin
        level_base_lemma: assert (level_base[32 * level +: 32] == 32'(ranges.pyr_start + offsets[level]));
      end
    end
  end
`endif

  // ================================================================
  // Gated registers
  // ================================================================
  // The clock gate model must keep each gated register an enabled one:
  // a slot loads the registered descriptor exactly after a cycle with
  // its enable, and the preparation datapath holds outside preparation.

  logic [1:0]   slot_enable_q;
  logic [125:0] slot_zero_q;
  logic [125:0] slot_one_q;
  logic [125:0] cmd_desc_q;
  logic         prep_enable_q;
  logic [41:0]  prep_state_q;

  always_ff @(posedge clk) begin
    slot_enable_q <= dut.entry_load | {2{rst}};
    slot_zero_q   <= dut.g_entry[0].fields;
    slot_one_q    <= dut.g_entry[1].fields;
    cmd_desc_q    <= dut.cmd_desc;
    prep_enable_q <= dut.prep_go | dut.prep_busy | rst;
    prep_state_q  <= {dut.mul_a, dut.mul_b, dut.off_add};
  end

`ifndef B1_DECISION
  always_comb begin
    if (started) begin
      slot_gate_zero: assert (dut.g_entry[0].fields == (slot_enable_q[0] ? cmd_desc_q : slot_zero_q));
      slot_gate_one:  assert (dut.g_entry[1].fields == (slot_enable_q[1] ? cmd_desc_q : slot_one_q));
      prep_gate_hold: assert (prep_enable_q || {dut.mul_a, dut.mul_b, dut.off_add} == prep_state_q);
    end
  end
`endif

  // ================================================================
  // Reachability
  // ================================================================

  logic [1:0] prep_ends;

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_ends <= 2'd0;
    end else if (dut.prep_last && prep_ends != 2'd3) begin
      prep_ends <= prep_ends + 2'd1;
    end
  end

  always_comb begin
    if (started && dut.prep_last) begin
      cover_walk:          cover (!reject_expected);
      cover_depth_overlap: cover (verdict == verdict_t'(5'b00010));
      cover_meta_overlap:  cover (verdict == verdict_t'(5'b00001));
      cover_touch_depth:   cover (!reject_expected && ranges.pyr_start == ranges.depth_end);
      cover_touch_meta:    cover (!reject_expected && ranges.pyr_end == ranges.meta_start);
      cover_space_end:     cover (!reject_expected && ranges.pyr_end == SPACE_END);
      cover_second:        cover (prep_ends == 2'd1);
    end
  end

endmodule
