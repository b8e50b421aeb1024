// ----------------------------------------------------------------
// hzb_ring.sv  Register ring node, ring side of crossing
// ----------------------------------------------------------------

module hzb_ring (
  input  logic          clk,
  input  logic          rst,
  input  logic          core_rst_n,

  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,

  output logic          xreq,
  output logic          xwrite,
  output logic [9:0]    xaddr,
  output logic [31:0]   xwdata,
  input  logic          xack,
  input  logic          xerr,
  input  logic [31:0]   xrdata
);

  // ================================================================
  // Ring input pins
  // ================================================================

  logic          in_valid;
  logic [31:0]   in_data;

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  // ================================================================
  // Packet decode
  // ================================================================
  // A packet is a header and a data word in consecutive cycles, so the
  // word after a header is always its data.

  logic          in_second;
  logic          in_header;
  logic          in_body;
  logic          hdr_resp;
  logic          hdr_write;
  logic [2:0]    hdr_hop;
  logic [9:0]    hdr_addr;
  logic          hdr_mine;
  logic          take_header;
  logic          taking;
  logic          pass_body;

  assign in_header = in_valid & ~in_second;
  assign in_body   = in_valid & in_second;

  assign hdr_resp  = in_data[31];
  assign hdr_write = in_data[30];
  assign hdr_hop   = in_data[28:26];
  assign hdr_addr  = in_data[11:2];
  assign hdr_mine  = ~hdr_resp & (hdr_hop == 3'd0);

  // ================================================================
  // Access sequence
  // ================================================================

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_DATA,
    RING_ACK_LOW,
    RING_REQUEST,
    RING_RESP_HEADER,
    RING_RESP_DATA
  } ring_state_t;

  ring_state_t   state;
  logic          core_in_reset;
  logic          ack_seen;
  logic          resp_err;
  logic [31:0]   resp_data;

  hzb_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .rst (rst),
    .d   ({~core_rst_n, xack}),
    .q   ({core_in_reset, ack_seen})
  );

  // A second request while one is in progress breaks the protocol and
  // is dropped, so the crossing payload stays still.
  assign take_header = in_header & hdr_mine & (state == RING_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_second <= 1'b0;
      taking    <= 1'b0;
      pass_body <= 1'b0;
    end else begin
      in_second <= in_header;
      taking    <= take_header;
      pass_body <= in_header & ~hdr_mine;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= RING_IDLE;
      xreq     <= 1'b0;
      resp_err <= 1'b0;
    end else begin
      case (state)
        RING_IDLE: begin
          if (take_header) begin
            state <= RING_DATA;
          end
        end
        RING_DATA: begin
          if (core_in_reset) begin
            resp_err <= 1'b1;
            state    <= RING_RESP_HEADER;
          end else begin
            state <= RING_ACK_LOW;
          end
        end
        RING_ACK_LOW: begin
          if (core_in_reset) begin
            resp_err <= 1'b1;
            state    <= RING_RESP_HEADER;
          end else if (~ack_seen) begin
            xreq  <= 1'b1;
            state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          if (core_in_reset) begin
            xreq     <= 1'b0;
            resp_err <= 1'b1;
            state    <= RING_RESP_HEADER;
          end else if (ack_seen) begin
            xreq     <= 1'b0;
            resp_err <= xerr;
            state    <= RING_RESP_HEADER;
          end
        end
        RING_RESP_HEADER: begin
          if (core_in_reset) begin
            resp_err <= 1'b1;
          end
          state <= RING_RESP_DATA;
        end
        default: begin
          resp_err <= 1'b0;
          state    <= RING_IDLE;
        end
      endcase
    end
  end

  // crossing payload, loaded only when a request is taken
  always_ff @(posedge clk) begin
    if (take_header) begin
      xwrite <= hdr_write;
      xaddr  <= hdr_addr;
    end
    if (in_body & taking) begin
      xwdata <= in_data;
    end
  end

  // read data, taken with the acknowledge
  always_ff @(posedge clk) begin
    if ((state == RING_REQUEST) & ack_seen & ~core_in_reset) begin
      resp_data <= xrdata;
    end else if (state == RING_DATA | state == RING_ACK_LOW | state == RING_REQUEST) begin
      resp_data <= 32'h0000_0000;
    end else if ((state == RING_RESP_HEADER) & core_in_reset) begin
      resp_data <= 32'h0000_0000;
    end
  end

  // ================================================================
  // Ring output pins
  // ================================================================
  // Passing words and responses never meet, because only one access is
  // outstanding on the ring.

  logic          pass_word;
  logic [31:0]   pass_data;
  logic [31:0]   resp_header;
  logic          resp_fail;

  assign pass_word = (in_header & ~hdr_mine) | (in_body & pass_body);

  always_comb begin
    pass_data = in_data;
    if (in_header & ~hdr_resp) begin
      pass_data[28:26] = hdr_hop - 3'd1;
    end
  end

  // A core reset seen up to the header still fails the access, so the
  // read data already taken is dropped as well.
  assign resp_fail   = resp_err | core_in_reset;
  assign resp_header = {1'b1, xwrite, resp_fail, 3'b000, 14'b0, xaddr, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass_word | (state == RING_RESP_HEADER) | (state == RING_RESP_DATA);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_word) begin
      ring_out_data <= pass_data;
    end else if (state == RING_RESP_HEADER) begin
      ring_out_data <= resp_header;
    end else if (state == RING_RESP_DATA) begin
      ring_out_data <= resp_data;
    end
  end

endmodule
