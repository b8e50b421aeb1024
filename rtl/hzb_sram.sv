// ----------------------------------------------------------------
// hzb_sram.sv  Single-port SRAM macro wrapper
// ----------------------------------------------------------------

module hzb_sram #(
  parameter int WORDS = 256,
  parameter int BITS  = 128
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  if (WORDS == 64 && BITS == 21) begin : g_macro
    fakeram7_64x21 u_mem (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 256 && BITS == 128) begin : g_macro
    fakeram_256x128 u_mem (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_macro
    fakeram_256x64 u_mem (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_macro
    $error("hzb_sram: no macro of %0d words of %0d bits", WORDS, BITS);
  end

endmodule
