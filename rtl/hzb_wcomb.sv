// ----------------------------------------------------------------
// hzb_wcomb.sv  Pyramid line combiner for seven levels
// ----------------------------------------------------------------

module hzb_wcomb (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          walk_start,
  input  logic          walk_slot,
  // Level bases are 64-byte aligned, so bits 5:0 of each are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [223:0]  level_base,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [6:0]    node_valid,
  output logic [6:0]    node_ready,
  input  logic [447:0]  node_range,
  input  logic [6:0]    node_present,
  input  logic          merge_end,
  output logic          walk_end,

  output logic          wr_valid,
  input  logic          wr_ready,
  output logic [31:0]   wr_addr,
  output logic [511:0]  wr_data,
  output logic [63:0]   wr_strb,
  output logic          wr_slot
);

  // ----------------------------------------------------------------
  // Open lines
  // ----------------------------------------------------------------
  // Each open line is a shift register of eight node places. A node
  // enters at place 7 and the line moves down one place, so after the
  // eighth node the line's first node sits at place 0. At the end of
  // the walk a partly filled line is padded with absent places until it
  // is full, which leaves every node at its own place.

  logic [6:0]    pad;
  logic [6:0]    shift;
  logic [6:0]    full;
  logic [6:0]    take;
  logic [6:0]    empty;
  logic          draining;

  logic [511:0]  line       [7];
  logic [7:0]    line_strobe[7];
  logic [25:0]   line_addr  [7];

  for (genvar level = 0; level < 7; level++) begin : g_level
    logic          gclk;
    logic [511:0]  places;
    logic [7:0]    strobes;
    logic [2:0]    count;
    logic          waiting;
    logic [25:0]   address;
    logic [25:0]   base;
    logic [2:0]    address_full;
    logic [3:0]    address_step;
    logic          taken;

    assign pad[level]   = draining & ~waiting & (count != 3'd0);
    assign shift[level] = node_valid[level] | pad[level];

    hzb_clock_gate u_gate (
      .clk     (clk),
      .en      (shift[level] | rst),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      places  <= {node_range[64*level +: 64], places[511:64]};
      strobes <= {node_valid[level] & node_present[level], strobes[7:1]};
    end

    always_ff @(posedge clk) begin
      if (rst | walk_start) begin
        count   <= '0;
        waiting <= 1'b0;
      end else begin
        if (shift[level]) begin
          count <= count + 3'd1;
        end
        waiting <= (shift[level] & (count == 3'd7)) | (waiting & ~take[level]);
      end
    end

    // Line address, bits 31:6. It steps in the cycle after a hand-off,
    // which is early enough because a level fills its next line in eight
    // shifts at the least. It counts in parts of 8, 8, 8 and 2 bits, and a
    // part steps when flags registered with the address show the parts
    // below it all ones, so no carry runs past eight bits in a cycle.
    assign base         = level_base[32*level+6 +: 26];
    assign address_step = {&address_full, &address_full[1:0], address_full[0], 1'b1};

    always_ff @(posedge clk) begin
      if (rst) begin
        taken <= 1'b0;
      end else begin
        taken <= take[level];
      end
    end

    always_ff @(posedge clk) begin
      if (walk_start) begin
        address      <= base;
        address_full <= {&base[23:16], &base[15:8], &base[7:0]};
      end else if (taken) begin
        for (int part = 0; part < 3; part++) begin
          if (address_step[part]) begin
            address[8*part +: 8] <= address[8*part +: 8] + 8'd1;
            address_full[part]   <= &address[8*part+1 +: 7] & ~address[8*part];
          end
        end
        if (address_step[3]) begin
          address[25:24] <= address[25:24] + 2'd1;
        end
      end
    end

    assign full[level]        = waiting;
    assign empty[level]       = ~waiting & (count == 3'd0);
    assign line[level]        = places;
    assign line_strobe[level] = strobes;
    assign line_addr[level]   = address;
  end

  // ----------------------------------------------------------------
  // Line hand-off
  // ----------------------------------------------------------------
  // The output register loads only while empty, so wr_ready reaches no
  // more than the valid flop. Lower levels go first, since level 0 fills
  // a line every eight leaves.

  always_comb begin
    logic blocked;
    blocked = wr_valid;
    for (int level = 0; level < 7; level++) begin
      take[level] = full[level] & ~blocked;
      blocked     = blocked | full[level];
    end
  end

  // Only level 0 may shift into a line in the cycle it is handed off.
  // Higher levels wait a cycle, which keeps their ready a plain flop.
  assign node_ready[0]   = ~full[0] | take[0];
  assign node_ready[6:1] = ~full[6:1];

  logic [511:0]  data_next;
  logic [7:0]    strobe_next;
  logic [25:0]   addr_next;

  // Level mux, masked by strobes
  always_comb begin
    data_next   = '0;
    strobe_next = '0;
    addr_next   = '0;
    for (int level = 0; level < 7; level++) begin
      for (int place = 0; place < 8; place++) begin
        data_next[64*place +: 64] = data_next[64*place +: 64] | ({64{take[level] & line_strobe[level][place]}} & line[level][64*place +: 64]);
      end
      strobe_next = strobe_next | ({8{take[level]}} & line_strobe[level]);
      addr_next   = addr_next | ({26{take[level]}} & line_addr[level]);
    end
  end

  // Output register
  logic          out_load;
  logic          out_gclk;
  logic [7:0]    out_strobe;
  logic [25:0]   out_addr;

  assign out_load = |take;

  hzb_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load | rst),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    wr_data    <= data_next;
    out_strobe <= strobe_next;
    out_addr   <= addr_next;
    wr_slot    <= walk_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (out_load) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  assign wr_addr = {out_addr, 6'd0};

  always_comb begin
    for (int place = 0; place < 8; place++) begin
      wr_strb[8*place +: 8] = {8{out_strobe[place]}};
    end
  end

  // ----------------------------------------------------------------
  // End of the walk
  // ----------------------------------------------------------------

  logic          drained;

  assign drained = draining & (&empty) & ~wr_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      walk_end <= 1'b0;
    end else begin
      walk_end <= drained;
      if (merge_end) begin
        draining <= 1'b1;
      end else if (drained) begin
        draining <= 1'b0;
      end
    end
  end

endmodule
