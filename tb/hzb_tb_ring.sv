// ----------------------------------------------------------------
// hzb_tb_ring.sv  Ring master and monitor of the register ring
// ----------------------------------------------------------------

`timescale 1ns/1ps

module hzb_tb_ring (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic [31:0] out_data
);

  import hzb_tb_pkg::*;

  localparam int RESPONSE_LIMIT = 200;

  int          since_release = 0;
  int          previous_release = 0;
  int          edges         = 0;
  int          drive_step    = 0;
  int          settle        = 0;
  bit          own_pending   = 0;
  logic [31:0] own_header    = 0;
  longint      own_deadline  = 0;
  bit          expect_word   = 0;
  logic [31:0] expect_data   = 0;
  bit          expect_next   = 0;
  logic [31:0] expect_later  = 0;
  int          in_step       = 0;
  bit          in_pass       = 0;
  int          out_step      = 0;
  logic [31:0] response      = 0;

  initial begin
    in_valid = 1'b0;
    in_data  = '0;
  end

  always @(posedge clk) begin
    ring_cycle++;
    if (!rst_n)
      since_release = 0;
    else if (since_release < 1000)
      since_release++;

    // ring_out shows the node's state after the previous edge. At power-up
    // the reset acts from the first edge, not from time 0.
    if (edges > 0 && previous_release < 3) begin
      if (out_valid && edges > 1)
        fail("ring_out_valid high in ring reset");
      out_step    = 0;
      expect_word = 0;
      expect_next = 0;
    end else if (edges > 0) begin
      if (expect_word) begin
        if (!out_valid || out_data !== expect_data)
          fail($sformatf("passed word %h missing on ring_out one cycle later (valid %b, word %h)",
                         expect_data, out_valid, out_data));
      end else if (out_valid && out_step == 0) begin
        response = {1'b1, own_header[30], out_data[29], 17'd0, own_header[11:2], 2'b00};
        if (!own_pending)
          fail($sformatf("ring_out word %h with no access outstanding", out_data));
        else if (out_data !== response)
          fail($sformatf("response header %h to request %h, expected %h (ERROR bit free)",
                         out_data, own_header, response));
        ring_res_err    = out_data[29];
        ring_res_finish = $realtime;
        out_step        = 1;
      end else if (out_valid) begin
        if ((ring_res_err || own_header[30]) && out_data != 0)
          fail($sformatf("response data %h to request %h must be 0", out_data, own_header));
        if (own_pending) begin
          ring_res_data = out_data;
          ring_res_got  = 1;
          own_pending   = 0;
          ring_req_done = 1;
        end
        out_step = 0;
      end else if (out_step == 1) begin
        fail($sformatf("response header to request %h without its data word", own_header));
        out_step = 0;
      end
    end

    // ring_in as the node takes it at this edge, due on ring_out one
    // cycle after the node's input register
    expect_word = expect_next;
    expect_data = expect_later;
    expect_next = 0;
    if (since_release >= 3) begin
      if (in_step == 0 && in_valid) begin
        if (in_data[31]) begin
          in_pass      = 1;
          expect_later = in_data;
        end else if (in_data[28:26] != 0) begin
          in_pass      = 1;
          expect_later = in_data - 32'h0400_0000;
        end else begin
          in_pass = 0;
          if (own_pending) begin
            ring_res_start = $realtime;
            ring_headers++;
          end
        end
        expect_next = in_pass;
        in_step     = 1;
      end else if (in_step == 1) begin
        expect_next  = in_pass && in_valid;
        expect_later = in_data;
        in_step      = 0;
      end
    end else begin
      in_step = 0;
    end

    // a ring reset abandons the access
    if (own_pending && since_release == 0) begin
      own_pending   = 0;
      out_step      = 0;
      ring_req_done = 1;
    end
    if (own_pending && ring_cycle > own_deadline) begin
      fail($sformatf("no response to ring request %h within %0d ring cycles", own_header, RESPONSE_LIMIT));
      own_pending   = 0;
      ring_req_done = 1;
    end

    // packets of two words with an idle cycle after each
    case (drive_step)
      0: begin
        if (ring_req_busy && !ring_req_sent && !ring_req_done && since_release >= 2) begin
          in_valid       <= 1'b1;
          in_data        <= ring_req_header;
          ring_req_sent   = 1;
          if (trace && since_release < 8)
            $display("trace: ring header %h driven at edge %0d after the ring reset", ring_req_header, since_release);
          drive_step      = 1;
          if (ring_req_own) begin
            own_pending  = 1;
            own_header   = ring_req_header;
            own_deadline = ring_cycle + RESPONSE_LIMIT;
          end
        end else begin
          in_valid <= 1'b0;
        end
      end
      1: begin
        in_valid  <= 1'b1;
        in_data   <= ring_req_data;
        drive_step = 2;
      end
      default: begin
        in_valid  <= 1'b0;
        drive_step = 0;
        if (!ring_req_own)
          settle = 3;
      end
    endcase
    if (settle > 0) begin
      settle--;
      if (settle == 0)
        ring_req_done = 1;
    end

    previous_release = since_release;
    if (edges < 2)
      edges++;
  end

endmodule
