// ----------------------------------------------------------------
// fakeram7_64x21.v  Behavioral model of the 64x21 SRAM macro
// ----------------------------------------------------------------

module fakeram7_64x21 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 21;
  parameter WORD_DEPTH = 64;
  parameter ADDR_WIDTH = 6;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // A write replaces the word and leaves rd_out as it was, unlike the
  // kit's view, which ORs the new word into the old one.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
