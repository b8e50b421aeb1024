// ----------------------------------------------------------------
// hzb_meta_cache.sv  Metadata tags, line banks, fills and class
// ----------------------------------------------------------------

module hzb_meta_cache
  import hzb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         walk_start,
  input  logic [25:0]  meta_base,

  input  logic         iss_valid,
  input  logic         iss_absent,
  input  logic         iss_last,
  input  logic [25:0]  iss_line_addr,
  input  logic [6:0]   iss_nibble,
  input  logic [23:0]  iss_tile,
  output logic         slot_free,
  output logic [17:0]  lines_filled,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [511:0] fill_data,
  input  logic         fill_err,
  output logic         fill_rd_err,

  output logic         cls_valid,
  output logic [2:0]   cls_kind,
  output logic [23:0]  cls_tile,
  output logic         cls_last
);

  // ================================================================
  // Fill register
  // ================================================================

  // A fill waits one cycle (slot_free low), writes its tag in the freed
  // S0 cycle and its four bank words in the following S1 cycle.
  logic         fill_wait;
  logic         fill_tag;
  logic         fill_bank;
  logic         fill_take;
  logic         fill_clk;
  logic [511:0] fill_line;
  logic         fill_line_err;
  logic [25:0]  fill_addr;
  logic [1:0]   fill_victim;

  assign fill_ready = ~fill_wait & ~fill_tag;
  assign fill_take  = fill_valid & fill_ready;
  assign slot_free  = ~fill_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_wait   <= 1'b0;
      fill_tag    <= 1'b0;
      fill_bank   <= 1'b0;
      fill_rd_err <= 1'b0;
    end else begin
      fill_wait   <= fill_take;
      fill_tag    <= fill_wait;
      fill_bank   <= fill_tag;
      fill_rd_err <= fill_take & fill_err;
    end
  end

  hzb_clock_gate u_fill_gate (
    .clk     (clk),
    .en      (fill_take | rst),
    .test_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_line     <= fill_data;
    fill_line_err <= fill_err;
  end

  // Fills of a walk arrive in prefetch order, one line after another
  always_ff @(posedge clk) begin
    if (walk_start) begin
      fill_addr <= meta_base;
    end else if (fill_tag) begin
      fill_addr <= fill_addr + 26'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | walk_start) begin
      lines_filled <= '0;
    end else if (fill_bank) begin
      lines_filled <= lines_filled + 18'd1;
    end
  end

  // ================================================================
  // Valid flags and replacement
  // ================================================================

  // Ways of a set fill in order from way 0 after each walk start, so the
  // round-robin pointer is the first invalid way, else the least
  // recently filled one.
  logic [3:0] tag_valid  [64];
  logic [1:0] victim_ptr [64];

  always_ff @(posedge clk) begin
    if (rst | walk_start) begin
      for (int set = 0; set < 64; set++) begin
        tag_valid[set]  <= '0;
        victim_ptr[set] <= '0;
      end
    end else if (fill_tag) begin
      tag_valid[fill_addr[5:0]][fill_victim] <= 1'b1;
      victim_ptr[fill_addr[5:0]]             <= fill_victim + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_wait) begin
      fill_victim <= victim_ptr[fill_addr[5:0]];
    end
  end

  // ================================================================
  // S0  tag read or fill tag write
  // ================================================================

  logic        s0_lookup;
  logic [5:0]  s0_set;
  logic [3:0]  tag_ce;
  logic [20:0] tag_write;
  logic [20:0] tag_word [4];

  assign s0_lookup = iss_valid & ~iss_absent;
  assign s0_set    = fill_tag ? fill_addr[5:0] : iss_line_addr[5:0];
  assign tag_ce    = {4{s0_lookup}} | ({4{fill_tag}} & (4'b0001 << fill_victim));
  assign tag_write = {fill_line_err, fill_addr[25:6]};

  hzb_sram #(
    .WORDS (64),
    .BITS  (21)
  ) u_tag0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (fill_tag),
    .addr  (s0_set),
    .wdata (tag_write),
    .rdata (tag_word[0])
  );

  hzb_sram #(
    .WORDS (64),
    .BITS  (21)
  ) u_tag1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (fill_tag),
    .addr  (s0_set),
    .wdata (tag_write),
    .rdata (tag_word[1])
  );

  hzb_sram #(
    .WORDS (64),
    .BITS  (21)
  ) u_tag2 (
    .clk   (clk),
    .ce    (tag_ce[2]),
    .we    (fill_tag),
    .addr  (s0_set),
    .wdata (tag_write),
    .rdata (tag_word[2])
  );

  hzb_sram #(
    .WORDS (64),
    .BITS  (21)
  ) u_tag3 (
    .clk   (clk),
    .ce    (tag_ce[3]),
    .we    (fill_tag),
    .addr  (s0_set),
    .wdata (tag_write),
    .rdata (tag_word[3])
  );

  logic        s1_valid;
  logic        s1_lookup;
  logic        s1_absent;
  logic        s1_last;
  logic [3:0]  s1_way_valid;
  logic [19:0] s1_tag;
  logic [4:0]  s1_nibble;
  logic [23:0] s1_tile;
  logic [5:0]  bank_set;
  logic [3:0]  bank_ce;
  logic        bank_we;
  logic [1:0]  bank_fill_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid      <= 1'b0;
      s1_lookup     <= 1'b0;
      s1_way_valid  <= '0;
      bank_ce       <= '0;
      bank_we       <= 1'b0;
      bank_fill_way <= '0;
    end else begin
      s1_valid      <= iss_valid;
      s1_lookup     <= s0_lookup;
      s1_way_valid  <= tag_valid[iss_line_addr[5:0]] & {4{s0_lookup}};
      bank_ce       <= {4{fill_tag}} | ({4{s0_lookup}} & (4'b0001 << iss_nibble[6:5]));
      bank_we       <= fill_tag;
      bank_fill_way <= fill_tag ? fill_victim : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    s1_absent  <= iss_absent;
    s1_last    <= iss_last;
    s1_tag     <= iss_line_addr[25:6];
    s1_nibble  <= iss_nibble[4:0];
    s1_tile    <= iss_tile;
    bank_set   <= s0_set;
  end

  // ================================================================
  // S1  compare, way select, line bank read or fill bank write
  // ================================================================

  // Tag clock-to-output, compare, one-hot hit and the two way bits to the
  // bank address pins form the fixed path. Nothing else is put in series.
  logic [3:0]   hit;
  logic [1:0]   bank_way;
  logic [7:0]   bank_addr;
  logic [127:0] bank_word [4];

  for (genvar way = 0; way < 4; way++) begin : g_hit
    assign hit[way] = s1_way_valid[way] & (tag_word[way][19:0] == s1_tag);
  end

  assign bank_way[0] = hit[1] | hit[3] | bank_fill_way[0];
  assign bank_way[1] = hit[2] | hit[3] | bank_fill_way[1];

  assign bank_addr = {bank_set, bank_way};

  hzb_sram #(
    .WORDS (256),
    .BITS  (128)
  ) u_line0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (fill_line[127:0]),
    .rdata (bank_word[0])
  );

  hzb_sram #(
    .WORDS (256),
    .BITS  (128)
  ) u_line1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (fill_line[255:128]),
    .rdata (bank_word[1])
  );

  hzb_sram #(
    .WORDS (256),
    .BITS  (128)
  ) u_line2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (fill_line[383:256]),
    .rdata (bank_word[2])
  );

  hzb_sram #(
    .WORDS (256),
    .BITS  (128)
  ) u_line3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (fill_line[511:384]),
    .rdata (bank_word[3])
  );

  // Each bank keeps its own copy of the nibble index, loaded only when
  // that bank is read, so the 32-to-1 select sits next to its bank.
  logic [3:0]  bank_read;
  logic [4:0]  bank_nibble [4];

  assign bank_read = bank_ce & {4{~bank_we}};

  for (genvar q = 0; q < 4; q++) begin : g_nibble_index
    always_ff @(posedge clk) begin
      if (bank_read[q]) begin
        bank_nibble[q] <= s1_nibble;
      end
    end
  end

  logic        s2_valid;
  logic        s2_lookup;
  logic        s2_absent;
  logic        s2_last;
  logic [3:0]  s2_hit;
  logic [3:0]  s2_line_err;
  logic [3:0]  s2_read;
  logic [23:0] s2_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid  <= 1'b0;
      s2_lookup <= 1'b0;
      s2_hit    <= '0;
      s2_read   <= '0;
    end else begin
      s2_valid  <= s1_valid;
      s2_lookup <= s1_lookup;
      s2_hit    <= hit;
      s2_read   <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    s2_absent <= s1_absent;
    s2_last   <= s1_last;
    s2_tile   <= s1_tile;
    for (int way = 0; way < 4; way++) begin
      s2_line_err[way] <= tag_word[way][20];
    end
  end

  // ================================================================
  // S2  state nibble at each bank, lookup error
  // ================================================================

  logic [3:0]  s3_state [4];
  logic        s3_valid;
  logic [3:0]  s3_read;
  logic        s3_absent;
  logic        s3_error;
  logic        s3_last;
  logic [23:0] s3_tile;

  for (genvar q = 0; q < 4; q++) begin : g_nibble
    always_ff @(posedge clk) begin
      if (s2_read[q]) begin
        s3_state[q] <= bank_word[q][4*bank_nibble[q] +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_read  <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_read  <= s2_read;
    end
  end

  // A miss cannot happen by construction and is classified as an error
  always_ff @(posedge clk) begin
    s3_absent <= s2_absent;
    s3_error  <= (s2_lookup & ~|s2_hit) | (|(s2_hit & s2_line_err));
    s3_last   <= s2_last;
    s3_tile   <= s2_tile;
  end

  // ================================================================
  // S3  bank select and class
  // ================================================================

  logic [3:0] s3_select;
  logic [2:0] s3_kind;

  always_comb begin
    s3_select = '0;
    for (int q = 0; q < 4; q++) begin
      s3_select = s3_select | ({4{s3_read[q]}} & s3_state[q]);
    end
  end

  always_comb begin
    if (s3_absent) begin
      s3_kind = KIND_ABSENT;
    end else if (s3_error) begin
      s3_kind = KIND_ERROR;
    end else if (s3_select == 4'd0) begin
      s3_kind = KIND_CLEAR;
    end else if (s3_select == 4'd1) begin
      s3_kind = KIND_PLANE1;
    end else if (s3_select == 4'd2) begin
      s3_kind = KIND_PLANE2;
    end else begin
      s3_kind = KIND_RAW;
    end
  end

  // ================================================================
  // S4  class register
  // ================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cls_valid <= 1'b0;
    end else begin
      cls_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    cls_kind <= s3_kind;
    cls_tile <= s3_tile;
    cls_last <= s3_last;
  end

endmodule
