// ----------------------------------------------------------------
// hzb_reset_sync.sv  Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------

module hzb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  assign rst = ~held;

endmodule
