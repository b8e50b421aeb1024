// ----------------------------------------------------------------
// b1_chain2.sv  Inductive lemmas from descriptor to decision
// ----------------------------------------------------------------

// ================================================================
// Bound of the pyramid
// ================================================================

package b1_chain2_pkg;

  // OFF(7) of the largest surface, 4096 x 4096 tiles
  localparam logic [33:0] PYRAMID_MAX = 34'h0_0AAA_8000;

endpackage

// ================================================================
// Harness
// ================================================================
// B1_QUEUE, B1_PRODUCT or B1_DECISION selects the lemma. Every lemma is
// stated for each step of a preparation, so that each task closes by
// induction, and a later task assumes what an earlier one proves.

module b1_chain2
  import b1_rule_pkg::*;
  import b1_chain2_pkg::*;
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
  input logic         pick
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
  // Preparation steps
  // ================================================================

  logic        busy;
  logic [4:0]  step;
  logic [89:0] held_fields;

  assign busy        = started && dut.prep_busy;
  assign step        = dut.prep_step;
  assign held_fields = {dut.height_m1, dut.width_m1, dut.pyr_base, dut.meta_base, dut.depth_base};

  always_comb begin
    if (started) begin
      step_idle:  assert (dut.prep_busy || step == 5'd0);
      step_range: assert (!dut.prep_busy || (step >= 5'd1 && step <= 5'd16));
    end
  end

  // ================================================================
  // Descriptor under preparation
  // ================================================================
  // The queue task keeps the descriptors in acceptance order and proves
  // that the unit holds exactly the fields of the one it prepares.
  //
  // The other tasks check one preparation, picked by a free input at
  // its start, against registers that hold their free first values for
  // the whole trace: the descriptor, and in the decision task also the
  // products and offsets. Some pick and some such values match any
  // preparation of any trace, so nothing is lost. The solver then sees
  // the rule's side as the same terms in every step, where a value
  // loaded at the start would give it one copy per step to prove equal,
  // and z3 stalls on those.

`ifdef B1_QUEUE
  logic [89:0] accepted_zero;
  logic [89:0] accepted_one;
  logic [89:0] prepared;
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

  function automatic logic [89:0] accepted(input logic index);
    return index ? accepted_one : accepted_zero;
  endfunction

  always_ff @(posedge clk) begin
    if (dut.prep_go) begin
      prepared <= accepted(prep_index);
    end
  end

  always_comb begin
    if (busy) begin
      prepared_fields: assert (held_fields == prepared);
    end
  end
`else
  logic [89:0] descriptor;
  logic        chosen;
  logic        checked;

  always_ff @(posedge clk) begin
    descriptor <= descriptor;
    if (rst) begin
      chosen <= 1'b0;
    end else if (dut.prep_go) begin
      chosen <= pick;
    end else if (dut.prep_last) begin
      chosen <= 1'b0;
    end
  end

  assign checked = busy && chosen;

  always_comb begin
    if (checked) begin
      prepared_fields: assume (held_fields == descriptor);
    end
  end
`endif

  // ================================================================
  // Queue order
  // ================================================================
  // The count of held commands splits into valid slots, a completion
  // waiting on rop_done and one taken in the cycle before. With room for
  // one more command at most, a taken command always lands in an empty
  // slot, and a slot keeps the descriptor accepted into it.

`ifdef B1_QUEUE
  logic [2:0] slots_valid;
  logic [2:0] held_parts;
  logic [2:0] held_taken;

  assign slots_valid = 3'(dut.entry_valid[0]) + 3'(dut.entry_valid[1]);
  assign held_parts  = slots_valid + 3'(dut.rop_done_valid) + 3'(dut.done_taken);
  assign held_taken  = 3'(dut.held) + 3'(dut.cmd_taken);

  always_comb begin
    if (started) begin
      push_order:  assert (dut.push_slot == (push_index ^ dut.cmd_taken));
      prep_order:  assert (dut.prep_slot == prep_index);
      head_order:  assert (dut.push_slot == (dut.head_slot ^ dut.entry_valid[0] ^ dut.entry_valid[1]));
      head_first:  assert (!dut.entry_valid[~dut.head_slot] || dut.entry_valid[dut.head_slot]);
      held_count:  assert (3'(dut.held) == held_parts);
      held_room:   assert (held_taken <= 3'd2);
      ready_room:  assert (!rop_cmd_ready || held_taken <= 3'd1);
      taken_room:  assert (!dut.cmd_taken || !dut.entry_valid[dut.push_slot]);
      taken_desc:  assert (!dut.cmd_taken || dut.cmd_desc[89:0] == accepted(dut.push_slot));
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_comb begin
      if (started && dut.entry_valid[slot]) begin
        slot_desc: assert (dut.g_entry[slot].fields[89:0] == accepted(1'(slot)));
      end
    end
  end

  // gated registers
  logic [1:0]   slot_enable_q;
  logic [125:0] slot_zero_q;
  logic [125:0] slot_one_q;
  logic [125:0] cmd_desc_q;

  always_ff @(posedge clk) begin
    slot_enable_q <= dut.entry_load | {2{rst}};
    slot_zero_q   <= dut.g_entry[0].fields;
    slot_one_q    <= dut.g_entry[1].fields;
    cmd_desc_q    <= dut.cmd_desc;
  end

  always_comb begin
    if (started) begin
      slot_gate_zero: assert (dut.g_entry[0].fields == (slot_enable_q[0] ? cmd_desc_q : slot_zero_q));
      slot_gate_one:  assert (dut.g_entry[1].fields == (slot_enable_q[1] ? cmd_desc_q : slot_one_q));
    end
  end
`endif

  // ================================================================
  // Multiplier
  // ================================================================
  // The operands of step 2 are the block counts, of steps 3 and 4 those
  // of levels 4 and 5, and of later steps those of level 6. Each stage
  // holds its rows of the shift-and-add product of the operands that
  // entered the pipeline one step before the stage ahead of it.

`ifdef B1_PRODUCT
  counts_t   counts;
  products_t products;

  assign counts   = descriptor_counts(descriptor);
  assign products = count_products(counts);

  // operand pairs 0 to 3: blocks, then levels 4, 5 and 6
  logic [3:0][9:0]  pair_x;
  logic [3:0][9:0]  pair_y;
  logic [3:0][19:0] pair_product;

  assign pair_x       = {counts.level6_x, counts.level5_x, counts.level4_x, counts.blocks_x};
  assign pair_y       = {counts.level6_y, counts.level5_y, counts.level4_y, counts.blocks_y};
  assign pair_product = {products.level6, products.level5, products.level4, products.blocks};

  function automatic logic [1:0] step_pair(input logic [4:0] operand_step);
    case (operand_step)
      5'd2:    return 2'd0;
      5'd3:    return 2'd1;
      5'd4:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // Stage k of step s holds the pair of step s - k. The rows are formed
  // of every pair and then selected, so that no multiplier of the rule
  // sits behind a select that changes with the step.
  logic [1:0] stage_pair [5];

  always_comb begin
    for (int stage = 0; stage < 5; stage++) begin
      stage_pair[stage] = step_pair(step - 5'(stage));
    end
  end

  logic [3:0][4:0][19:0] pair_parts;
  logic [3:0][19:0]      pair_low;
  logic [3:0][19:0]      pair_high;
  logic [3:0][19:0]      pair_last;
  logic [3:0][19:0]      pair_four;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      for (int part = 0; part < 5; part++) begin
        pair_parts[pair][part] = rows(pair_x[pair], pair_y[pair], 2 * part, 2 * part + 1) >> (2 * part);
      end
      pair_low[pair]  = rows(pair_x[pair], pair_y[pair], 0, 3);
      pair_high[pair] = rows(pair_x[pair], pair_y[pair], 4, 7) >> 4;
      pair_last[pair] = rows(pair_x[pair], pair_y[pair], 8, 9) >> 8;
      pair_four[pair] = rows(pair_x[pair], pair_y[pair], 0, 7);
    end
  end

  logic [19:0] product_expected;
  logic        product_step;

  always_comb begin
    product_step = checked;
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

  always_comb begin
    if (checked) begin
      count_range:    assert (counts.blocks_x <= 10'd512 && counts.blocks_y <= 10'd512);
      product_bounds: assert (products.blocks <= 20'd262144 && products.level4 <= 20'd65536
                              && products.level5 <= 20'd16384 && products.level6 <= 20'd4096);
    end

    if (checked && step >= 5'd2) begin
      stage_operands: assert (dut.mul_a == pair_x[stage_pair[0]] && dut.mul_b == pair_y[stage_pair[0]]);
    end
    if (checked && step >= 5'd3) begin
      stage_parts: assert (20'(dut.mul_part[0]) == pair_parts[stage_pair[1]][0]
                           && 20'(dut.mul_part[1]) == pair_parts[stage_pair[1]][1]
                           && 20'(dut.mul_part[2]) == pair_parts[stage_pair[1]][2]
                           && 20'(dut.mul_part[3]) == pair_parts[stage_pair[1]][3]
                           && 20'(dut.mul_part[4]) == pair_parts[stage_pair[1]][4]);
    end
    if (checked && step >= 5'd4) begin
      stage_pairs: assert (20'(dut.mul_pair[0]) == pair_low[stage_pair[2]]
                           && 20'(dut.mul_pair[1]) == pair_high[stage_pair[2]]
                           && 20'(dut.mul_last) == pair_last[stage_pair[2]]);
    end
    if (checked && step >= 5'd5) begin
      stage_four: assert (20'(dut.mul_four) == pair_four[stage_pair[3]]
                          && 20'(dut.mul_last_late) == pair_last[stage_pair[3]]);
    end
    if (checked && step >= 5'd6) begin
      stage_product: assert (20'(dut.mul_product) == pair_product[stage_pair[4]]);
    end

    if (product_step) begin
      product_lemma: assert (20'(dut.mul_product) == product_expected);
    end
  end
`endif

  // ================================================================
  // Sums, ends and decision
  // ================================================================
  // Products come in free and are tied to the multiplier's output at
  // steps 6 to 9, as the product task proves, so the multiplier is cut.
  // OFF(0) to OFF(7) also come in free, tied by the level sizes and
  // bounded as the offsets task proves of the rule's own offsets. With
  // the rule's chain of sums in the same query z3 stalls on the unit's
  // pyramid end, and without it the task closes in seconds. Units of
  // the registers are turned into bytes on the rule's side.

`ifdef B1_DECISION
  products_t        products;
  logic [6:0][33:0] sizes;
  logic [7:0][33:0] offsets;
  ranges_t          ranges;
  verdict_t         verdict;
  logic             reject_expected;

  always_ff @(posedge clk) begin
    products <= products;
    offsets  <= offsets;
  end

  always_comb begin
    ranges         = descriptor_ranges(descriptor, products);
    ranges.pyr_end = ranges.pyr_start + offsets[7];
  end

  assign sizes           = level_sizes(products);
  assign verdict         = rule(ranges);
  assign reject_expected = |verdict;

  logic [19:0] product_expected;
  logic        product_step;

  always_comb begin
    product_step = checked;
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

  always_comb begin
    if (product_step) begin
      product_lemma: assume (20'(dut.mul_product) == product_expected);
    end
    if (checked) begin
      product_bounds: assume (products.blocks <= 20'd262144 && products.level4 <= 20'd65536
                              && products.level5 <= 20'd16384 && products.level6 <= 20'd4096);
    end
  end

  // OFF(L) reached by the step, and the addend registered for it
  logic [2:0]  offset_level;
  logic [33:0] addend_expected;

  always_comb begin
    offset_level    = (step <= 5'd8) ? 3'd0 : (step >= 5'd15) ? 3'd7 : 3'(step - 5'd8);
    addend_expected = (step >= 5'd8 && step <= 5'd14) ? sizes[3'(step - 5'd8)] : 34'd0;
  end

  // Ends in pages and lines, as the unit keeps them before its carry
  logic [33:0] depth_pages;
  logic [33:0] meta_lines;
  logic [33:0] half_blocks;

  assign depth_pages = 34'(descriptor[19:0]) + 34'd4 * 34'(products.blocks);
  assign half_blocks = ceil_shift(34'(products.blocks), 1);
  assign meta_lines  = 34'(descriptor[45:20]) + half_blocks;

  // The offset register is compared modulo 2^28, so that no step of the
  // sum has to bound the pyramid. Every offset is bounded on the rule's
  // side instead, by OFF(7) of the largest surface.
  always_comb begin
    if (checked) begin
      addend_lemma: assert (34'(dut.off_add) * 34'd64 == addend_expected);
      offset_lemma: assert ({dut.off_sum, 6'b000000} == 28'(offsets[offset_level]));
    end

    if (checked && step >= 5'd7) begin
      blocks_lemma: assert (20'(dut.nb) == products.blocks);
    end
    if (checked && step >= 5'd8) begin
      half_lemma:      assert (34'(dut.nb_half) == half_blocks);
      eighth_lemma:    assert (34'(dut.nb_eighth) == ceil_shift(34'(products.blocks), 3));
      lines4_lemma:    assert (34'(dut.lines4) == ceil_shift(34'(products.level4), 3));
      depth_low_lemma: assert (34'(dut.depth_low) + {descriptor[19:10], 10'd0} + {products.blocks[19:8], 10'd0}
                               == depth_pages);
    end
    if (checked && step >= 5'd9) begin
      lines5_lemma:   assert (34'(dut.lines5) == ceil_shift(34'(products.level5), 3));
      depth_lemma:    assert (34'(dut.depth_end) == depth_pages);
      meta_low_lemma: assert (34'(dut.meta_low) + {descriptor[45:33], 13'd0} + {half_blocks[33:13], 13'd0}
                              == meta_lines);
    end
    if (checked && step >= 5'd10) begin
      lines6_lemma: assert (34'(dut.lines6) == ceil_shift(34'(products.level6), 3));
      meta_lemma:   assert (34'(dut.meta_end) == meta_lines);
    end
    if (checked && step == 5'd16) begin
      pyr_end_lemma: assert (34'(dut.pyr_end) * 34'd64 == ranges.pyr_end);
    end

    if (started && chosen && dut.prep_last) begin
      reject_decision: assert (!reject_expected || (dut.prep_reject && !dut.prep_walk));
      accept_decision: assert (reject_expected || (dut.prep_walk && !dut.prep_reject));
    end
  end

  always_comb begin
    if (checked) begin
      offset_start: assume (offsets[0] == 34'd0);
    end
  end

  for (genvar level = 0; level < 8; level++) begin : g_offset
    always_comb begin
      if (checked) begin
        offset_bound: assume (offsets[level] <= PYRAMID_MAX);
      end
    end
  end

  for (genvar level = 0; level < 7; level++) begin : g_size
    always_comb begin
      if (checked) begin
        offset_chain: assume (offsets[level + 1] == offsets[level] + sizes[level]);
      end
    end
  end

  for (genvar level = 0; level < 7; level++) begin : g_level
    always_comb begin
      if (checked && step >= 5'(level + 9)) begin
        level_base_lemma: assert (level_base[32 * level +: 32] == 32'(ranges.pyr_start + offsets[level]));
      end
    end
  end

  // ================================================================
  // Reachability
  // ================================================================

  always_comb begin
    if (started && chosen && dut.prep_last) begin
      cover_walk:          cover (!reject_expected);
      cover_depth_overlap: cover (verdict == verdict_t'(5'b00010));
      cover_meta_overlap:  cover (verdict == verdict_t'(5'b00001));
      cover_touch_depth:   cover (!reject_expected && ranges.pyr_start == ranges.depth_end);
      cover_touch_meta:    cover (!reject_expected && ranges.pyr_end == ranges.meta_start);
      cover_space_end:     cover (!reject_expected && ranges.pyr_end == SPACE_END);
    end
  end
`endif

endmodule

// ================================================================
// Offsets of the rule
// ================================================================
// The rule's own OFF(L) meet what the decision task assumes of its free
// offsets, for every product within the bounds. No state, so one step
// covers every value.

module b1_chain2_offsets
  import b1_rule_pkg::*;
  import b1_chain2_pkg::*;
(
  input logic [79:0] any_products,
  input logic [89:0] any_fields
);

  products_t        products;
  logic [6:0][33:0] sizes;
  logic [7:0][33:0] offsets;
  ranges_t          ranges;

  assign products = any_products;
  assign sizes    = level_sizes(products);
  assign offsets  = level_offsets(products);
  assign ranges   = descriptor_ranges(any_fields, products);

  always_comb begin
    product_bounds: assume (products.blocks <= 20'd262144 && products.level4 <= 20'd65536
                            && products.level5 <= 20'd16384 && products.level6 <= 20'd4096);
    offset_start:   assert (offsets[0] == 34'd0);
    pyr_end_offset: assert (ranges.pyr_end == ranges.pyr_start + offsets[7]);
  end

  for (genvar level = 0; level < 8; level++) begin : g_offset
    always_comb begin
      offset_bound: assert (offsets[level] <= PYRAMID_MAX);
    end
  end

  for (genvar level = 0; level < 7; level++) begin : g_size
    always_comb begin
      offset_chain: assert (offsets[level + 1] == offsets[level] + sizes[level]);
    end
  end

endmodule
