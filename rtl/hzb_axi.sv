// ----------------------------------------------------------------
// hzb_axi.sv  AXI4 master port, arbitration and routing
// ----------------------------------------------------------------

module hzb_axi
  import hzb_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [31:0]   axi_awaddr,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [511:0]  axi_wdata,
  output logic [63:0]   axi_wstrb,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [31:0]   axi_araddr,
  output logic [3:0]    axi_arid,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [511:0]  axi_rdata,
  input  logic [3:0]    axi_rid,
  input  logic [1:0]    axi_rresp,

  input  logic          rd_valid,
  output logic          rd_ready,
  input  logic [31:0]   rd_addr,
  input  logic          rd_raw,
  input  logic          pf_valid,
  output logic          pf_ready,
  input  logic [25:0]   pf_line_addr,

  output logic          beat_valid,
  input  logic          beat_ready,
  output logic [511:0]  beat_data,
  output logic          beat_err,
  output logic          fill_valid,
  input  logic          fill_ready,
  output logic [511:0]  fill_data,
  output logic          fill_err,

  input  logic          wr_valid,
  output logic          wr_ready,
  input  logic [31:0]   wr_addr,
  input  logic [511:0]  wr_data,
  input  logic [63:0]   wr_strb,
  input  logic          wr_slot,
  output logic          wr_issue,
  output logic          wr_issue_slot,
  output logic          b_valid,
  output logic          b_slot,
  output logic          b_err
);

  localparam int WRITE_COUNT_BITS = $clog2(MAX_WRITES + 1);
  localparam int SLOT_PTR_BITS    = $clog2(MAX_WRITES);

  // ================================================================
  // Read address channel
  // ================================================================
  // AR, AW and W are each a two-entry skid: the pin register and one
  // spare entry. The ready pin loads the pin register in the same cycle,
  // and the requesters see only the spare entry's flop, so no input pin
  // reaches the walker, fetch or write combiner logic. Each pin register
  // loads whenever it is empty or taken, with its source chosen by the
  // skid flop, so one gate lies between a ready pin and its enables.

  logic          ar_grant_pf;
  logic          ar_last_rd;
  logic          ar_push;
  logic          ar_load;
  logic [31:0]   ar_in_addr;
  logic          ar_in_id;
  logic          ar_in_raw;
  logic          ar_in_size6;
  logic          ar_skid_valid;
  logic [31:0]   ar_skid_addr;
  logic          ar_skid_id;
  logic          ar_skid_raw;
  logic          ar_skid_size6;

  // round robin between depth reads and fills
  assign ar_grant_pf = pf_valid & (~rd_valid | ar_last_rd);
  assign rd_ready    = ~ar_skid_valid & ~ar_grant_pf;
  assign pf_ready    = ~ar_skid_valid & ar_grant_pf;
  assign ar_push     = ~ar_skid_valid & (rd_valid | pf_valid);

  assign ar_in_addr  = ar_grant_pf ? {pf_line_addr, 6'b0} : rd_addr;
  assign ar_in_id    = ar_grant_pf;
  assign ar_in_raw   = ~ar_grant_pf & rd_raw;
  assign ar_in_size6 = ar_grant_pf | rd_raw;

  assign ar_load = ~axi_arvalid | axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_last_rd <= 1'b0;
    end else if (ar_push) begin
      ar_last_rd <= ~ar_grant_pf;
    end
  end

  // valid flops
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid   <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      if (ar_load) begin
        axi_arvalid <= ar_skid_valid | ar_push;
      end
      if (ar_skid_valid) begin
        ar_skid_valid <= ~ar_load;
      end else begin
        ar_skid_valid <= ar_push & ~ar_load;
      end
    end
  end

  // payload
  logic [1:0] ar_pin_len;
  logic [1:0] ar_pin_size;
  logic       ar_pin_id;
  logic       ar_next_id;
  logic       ar_next_raw;
  logic       ar_next_size6;

  always_ff @(posedge clk) begin
    if (ar_push) begin
      ar_skid_addr  <= ar_in_addr;
      ar_skid_id    <= ar_in_id;
      ar_skid_raw   <= ar_in_raw;
      ar_skid_size6 <= ar_in_size6;
    end
    if (ar_load) begin
      axi_araddr <= ar_skid_valid ? ar_skid_addr : ar_in_addr;
    end
  end

  // Attributes are reset and hold while no request loads, so no unknown
  // control leaves the block.
  always_comb begin
    if (ar_skid_valid) begin
      ar_next_id    = ar_skid_id;
      ar_next_raw   = ar_skid_raw;
      ar_next_size6 = ar_skid_size6;
    end else if (ar_push) begin
      ar_next_id    = ar_in_id;
      ar_next_raw   = ar_in_raw;
      ar_next_size6 = ar_in_size6;
    end else begin
      ar_next_id    = ar_pin_id;
      ar_next_raw   = ar_pin_len[0];
      ar_next_size6 = ar_pin_size[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_pin_id   <= 1'b0;
      ar_pin_len  <= 2'b00;
      ar_pin_size <= 2'b10;
    end else if (ar_load) begin
      ar_pin_id   <= ar_next_id;
      ar_pin_len  <= {ar_next_raw, ar_next_raw};
      ar_pin_size <= {ar_next_size6, ~ar_next_size6};
    end
  end

  assign axi_arid   = {3'b000, ar_pin_id};
  assign axi_arlen  = {6'b000000, ar_pin_len};
  assign axi_arsize = {1'b1, ar_pin_size};

  // ================================================================
  // Read data channel
  // ================================================================
  // Beats land in the pin register, pass straight to their consumer
  // when the queue behind it is empty, and otherwise wait in a
  // two-entry queue. Ready leaves a flop, so it is cleared whenever the
  // queue could not take one more beat after those already in flight.

  logic          r_pin_valid;
  logic [511:0]  r_pin_data;
  logic          r_pin_id;
  logic          r_pin_err;

  always_ff @(posedge clk) begin
    r_pin_data <= axi_rdata;
    r_pin_id   <= axi_rid[0];
    r_pin_err  <= axi_rresp[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_pin_valid <= 1'b0;
    end else begin
      r_pin_valid <= axi_rvalid & axi_rready;
    end
  end

  // beat queue
  logic [511:0]  r_queue_data [2];
  logic [1:0]    r_queue_id;
  logic [1:0]    r_queue_err;
  logic          r_queue_wr;
  logic          r_queue_rd;
  logic [1:0]    r_queue_count;
  logic [1:0]    r_queue_count_next;
  logic          r_room;
  logic          r_queue_any;
  logic          r_queue_push;
  logic          r_queue_pop;

  logic          r_head_valid;
  logic          r_head_id;
  logic          r_head_err;
  logic [511:0]  r_head_data;
  logic          r_head_ready;
  logic          r_head_pop;

  assign r_queue_any  = r_queue_count != 2'd0;
  assign r_head_valid = r_queue_any | r_pin_valid;
  assign r_head_id    = r_queue_any ? r_queue_id[r_queue_rd]   : r_pin_id;
  assign r_head_err   = r_queue_any ? r_queue_err[r_queue_rd]  : r_pin_err;
  assign r_head_data  = r_queue_any ? r_queue_data[r_queue_rd] : r_pin_data;
  assign r_head_ready = r_head_id ? fill_ready : beat_ready;
  assign r_head_pop   = r_head_valid & r_head_ready;

  assign r_queue_push = r_pin_valid & (r_queue_any | ~r_head_pop);
  assign r_queue_pop  = r_head_pop & r_queue_any;

  assign r_queue_count_next = r_queue_count + {1'b0, r_queue_push} - {1'b0, r_queue_pop};

  // room for one more beat behind the one possibly in flight
  assign r_room = (r_queue_count_next == 2'd0) | ((r_queue_count_next == 2'd1) & ~axi_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      r_queue_count <= 2'd0;
      r_queue_wr    <= 1'b0;
      r_queue_rd    <= 1'b0;
      axi_rready    <= 1'b0;
    end else begin
      r_queue_count <= r_queue_count_next;
      if (r_queue_push) begin
        r_queue_wr <= ~r_queue_wr;
      end
      if (r_queue_pop) begin
        r_queue_rd <= ~r_queue_rd;
      end
      axi_rready <= r_room;
    end
  end

  // The pin register holds a beat only while the queue has a free entry
  // (rready allows for that), so the entry at the write pointer takes
  // every beat, queued or passed on. Its enable then waits on no ready.
  always_ff @(posedge clk) begin
    if (r_pin_valid) begin
      r_queue_data[r_queue_wr] <= r_pin_data;
      r_queue_id[r_queue_wr]   <= r_pin_id;
      r_queue_err[r_queue_wr]  <= r_pin_err;
    end
  end

  // ID 0 to the tile fetch, ID 1 to the metadata cache
  assign beat_valid = r_head_valid & ~r_head_id;
  assign beat_data  = r_head_data;
  assign beat_err   = r_head_err;
  assign fill_valid = r_head_valid & r_head_id;
  assign fill_data  = r_head_data;
  assign fill_err   = r_head_err;

  // ID bits 3:1 are always 0, and response bit 0 only tells EXOKAY
  logic unused_pins;

  assign unused_pins = ^{axi_rid[3:1], axi_rresp[0], axi_bresp[0]};

  // ================================================================
  // Write address and data channels
  // ================================================================

  logic [WRITE_COUNT_BITS-1:0] wr_outstanding;
  logic                        wr_credit;
  logic                        wr_accept;

  logic          aw_load;
  logic          aw_skid_valid;
  logic [31:0]   aw_skid_addr;
  logic          w_load;
  logic          w_skid_valid;
  logic [511:0]  w_skid_data;
  logic [63:0]   w_skid_strb;

  assign wr_credit = wr_outstanding != WRITE_COUNT_BITS'(MAX_WRITES);
  assign wr_ready  = ~aw_skid_valid & ~w_skid_valid & wr_credit;
  assign wr_accept = wr_valid & wr_ready;

  assign wr_issue      = wr_accept;
  assign wr_issue_slot = wr_slot;

  assign aw_load = ~axi_awvalid | axi_awready;
  assign w_load  = ~axi_wvalid | axi_wready;

  // valid flops
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid   <= 1'b0;
      aw_skid_valid <= 1'b0;
      axi_wvalid    <= 1'b0;
      w_skid_valid  <= 1'b0;
    end else begin
      if (aw_load) begin
        axi_awvalid <= aw_skid_valid | wr_accept;
      end
      if (aw_skid_valid) begin
        aw_skid_valid <= ~aw_load;
      end else begin
        aw_skid_valid <= wr_accept & ~aw_load;
      end
      if (w_load) begin
        axi_wvalid <= w_skid_valid | wr_accept;
      end
      if (w_skid_valid) begin
        w_skid_valid <= ~w_load;
      end else begin
        w_skid_valid <= wr_accept & ~w_load;
      end
    end
  end

  // payload
  always_ff @(posedge clk) begin
    if (wr_accept) begin
      aw_skid_addr <= wr_addr;
      w_skid_data  <= wr_data;
      w_skid_strb  <= wr_strb;
    end
    if (aw_load) begin
      axi_awaddr <= aw_skid_valid ? aw_skid_addr : wr_addr;
    end
    if (w_load) begin
      axi_wdata <= w_skid_valid ? w_skid_data : wr_data;
      axi_wstrb <= w_skid_valid ? w_skid_strb : wr_strb;
    end
  end

  // ================================================================
  // Write responses
  // ================================================================
  // Every response is taken at once, so bready stays high out of reset.

  logic          b_pin_valid;
  logic          b_pin_err;
  logic          slot_fifo [MAX_WRITES];
  logic [SLOT_PTR_BITS-1:0] slot_wr;
  logic [SLOT_PTR_BITS-1:0] slot_rd;

  always_ff @(posedge clk) begin
    b_pin_err <= axi_bresp[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready     <= 1'b0;
      b_pin_valid    <= 1'b0;
      wr_outstanding <= '0;
      slot_wr        <= '0;
      slot_rd        <= '0;
    end else begin
      axi_bready  <= 1'b1;
      b_pin_valid <= axi_bvalid & axi_bready;
      wr_outstanding <= wr_outstanding + WRITE_COUNT_BITS'(wr_accept) - WRITE_COUNT_BITS'(b_pin_valid);
      if (wr_accept) begin
        slot_wr <= slot_wr + 1'b1;
      end
      if (b_pin_valid) begin
        slot_rd <= slot_rd + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_accept) begin
      slot_fifo[slot_wr] <= wr_slot;
    end
  end

  assign b_valid = b_pin_valid;
  assign b_slot  = slot_fifo[slot_rd];
  assign b_err   = b_pin_err;

endmodule
