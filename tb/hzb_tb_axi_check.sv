// ----------------------------------------------------------------
// hzb_tb_axi_check.sv  AXI4 protocol checker on the L2 port
// ----------------------------------------------------------------

`timescale 1ns/1ps

module hzb_tb_axi_check (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  input  logic         awready,
  input  logic [31:0]  awaddr,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [1:0]   bresp,

  input  logic         arvalid,
  input  logic         arready,
  input  logic [31:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic         rvalid,
  input  logic         rready,
  input  logic [511:0] rdata,
  input  logic [3:0]   rid,
  input  logic [1:0]   rresp
);

  import hzb_tb_pkg::*;

  int           low_edges  = 0;
  bit           powered    = 0;
  bit           running    = 0;
  int           beats_open [2] = '{0, 0};

  logic         aw_wait   = 0;
  logic [31:0]  aw_addr   = 0;
  logic         w_wait    = 0;
  logic [511:0] w_data    = 0;
  logic [63:0]  w_strb    = 0;
  logic         ar_wait   = 0;
  logic [53:0]  ar_fields = 0;
  logic         r_wait    = 0;
  logic [517:0] r_fields  = 0;
  logic         b_wait    = 0;
  logic [1:0]   b_code    = 0;

  always @(posedge clk) begin
    // outputs in reset, once the reset has had an edge to act (two at
    // power-up, where the reset is low from time 0 with no falling edge)
    low_edges = rst_n ? 0 : low_edges + 1;
    if (rst_n)
      powered = 1;
    if (low_edges > (powered ? 1 : 2) && (awvalid || wvalid || arvalid || rready || bready))
      fail($sformatf("AXI4 output high in core reset: awvalid %b wvalid %b arvalid %b rready %b bready %b",
                     awvalid, wvalid, arvalid, rready, bready));

    if (!rst_n) begin
      axi_aw_count   = 0;
      axi_w_count    = 0;
      axi_b_count    = 0;
      axi_beats_open = 0;
      beats_open     = '{0, 0};
      aw_wait        = 0;
      w_wait         = 0;
      ar_wait        = 0;
      r_wait         = 0;
      b_wait         = 0;
      running        = 0;
    end else begin
      // valid and payload held until ready
      if (running && aw_wait && !(awvalid && awaddr == aw_addr))
        fail($sformatf("AW dropped or changed before awready: %h became %b/%h", aw_addr, awvalid, awaddr));
      if (running && w_wait && !(wvalid && wdata == w_data && wstrb == w_strb))
        fail("W dropped or changed before wready");
      if (running && ar_wait && !(arvalid && {araddr, arid, arlen, arsize, 7'd0} == ar_fields))
        fail($sformatf("AR dropped or changed before arready: %h became %b/%h",
                       ar_fields[53:22], arvalid, araddr));
      if (running && r_wait && !(rvalid && {rdata, rid, rresp} == r_fields))
        fail("bench R beat dropped or changed before rready");
      if (running && b_wait && !(bvalid && bresp == b_code))
        fail("bench B response dropped or changed before bready");

      // request fields
      if (awvalid && awaddr[5:0] != 0)
        fail($sformatf("awaddr %h is not 64-byte aligned", awaddr));
      if (arvalid) begin
        if (arid[3:1] != 0)
          fail($sformatf("arid %h: bits 3 to 1 must be 0", arid));
        else if (arid[0] && !(arlen == 0 && arsize == 6 && araddr[5:0] == 0))
          fail($sformatf("metadata fill at %h with arlen %0d arsize %0d", araddr, arlen, arsize));
        else if (!arid[0] && !((arlen == 0 && arsize == 5) || (arlen == 3 && arsize == 6)))
          fail($sformatf("depth read at %h with arlen %0d arsize %0d", araddr, arlen, arsize));
        else if (!arid[0] && araddr[7:0] != 0)
          fail($sformatf("depth read at %h is not a tile address", araddr));
      end

      // counts
      if (awvalid && awready)
        axi_aw_count++;
      if (wvalid && wready)
        axi_w_count++;
      if (bvalid && bready) begin
        if (axi_b_count >= axi_aw_count || axi_b_count >= axi_w_count)
          fail("B response with no write outstanding");
        axi_b_count++;
      end
      if (arvalid && arready)
        beats_open[arid[0]] += int'(arlen) + 1;
      if (rvalid && rready) begin
        if (beats_open[rid[0]] == 0)
          fail($sformatf("R beat on ID %0d with no read outstanding", rid));
        else
          beats_open[rid[0]]--;
      end
      axi_beats_open = beats_open[0] + beats_open[1];

      aw_wait   = awvalid && !awready;
      aw_addr   = awaddr;
      w_wait    = wvalid && !wready;
      w_data    = wdata;
      w_strb    = wstrb;
      ar_wait   = arvalid && !arready;
      ar_fields = {araddr, arid, arlen, arsize, 7'd0};
      r_wait    = rvalid && !rready;
      r_fields  = {rdata, rid, rresp};
      b_wait    = bvalid && !bready;
      b_code    = bresp;
      running   = 1;
    end
  end

endmodule
