// ----------------------------------------------------------------
// scan_shift_tb.sv  Shift of a random pattern through every chain
// ----------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int  CHAINS     = 8;
  localparam real PERIOD     = 10.0;
  localparam int  CHECKED    = 128;

  // Clocks
  // ring_clk lags by a quarter period, so that a chain which passes from
  // core_clk to ring_clk flops without a lockup shows as one flop short.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Block in shift, every other input idle
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  ymir_hzb dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (1'b1),
    .ring_rst_n      (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rop_cmd_valid   (1'b0),
    .rop_cmd_ready   (),
    .rop_cmd_desc    (128'd0),
    .rop_done_valid  (),
    .rop_done_ready  (1'b0),
    .rop_done_status (),
    .axi_awvalid     (),
    .axi_awready     (1'b0),
    .axi_awaddr      (),
    .axi_wvalid      (),
    .axi_wready      (1'b0),
    .axi_wdata       (),
    .axi_wstrb       (),
    .axi_bvalid      (1'b0),
    .axi_bready      (),
    .axi_bresp       (2'd0),
    .axi_arvalid     (),
    .axi_arready     (1'b0),
    .axi_araddr      (),
    .axi_arid        (),
    .axi_arlen       (),
    .axi_arsize      (),
    .axi_rvalid      (1'b0),
    .axi_rready      (),
    .axi_rdata       (512'd0),
    .axi_rid         (4'd0),
    .axi_rresp       (2'd0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (32'd0),
    .ring_out_valid  (),
    .ring_out_data   ()
  );

  // ================================================================
  // One shifter a chain
  // ================================================================
  // Bit n is driven after falling edge n, so scan_out shows it at falling
  // edge n + length, inverted where the chain holds an odd number of
  // inversions.
  int mismatches [CHAINS];
  int compared   [CHAINS];
  bit finished   [CHAINS];

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire clock = (k == 7) ? ring_clk : core_clk;
    bit  pattern [CHAIN_LENGTH[k] + CHECKED];

    initial begin
      logic [31:0] lfsr;
      logic        expected;

      lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (k + 1));
      for (int n = 0; n < CHAIN_LENGTH[k] + CHECKED; n++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[n] = lfsr[0];
      end

      for (int n = 0; n < CHAIN_LENGTH[k] + CHECKED; n++) begin
        @(negedge clock);
        if (n >= CHAIN_LENGTH[k]) begin
          expected = pattern[n - CHAIN_LENGTH[k]] ^ CHAIN_INVERTED[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 5)
              $display("scan-shift: chain %0d bit %0d: scan_out %b, expected %b",
                       k, n - CHAIN_LENGTH[k], scan_out[k], expected);
            mismatches[k]++;
          end
        end
        scan_in[k] = pattern[n];
      end
      finished[k] = 1'b1;
    end
  end

  // ================================================================
  // Result
  // ================================================================
  initial begin
    int failed;

    failed = 0;
    wait (finished.and());
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan-shift: chain %0d  %4d flops  %s  %0d bits compared, %0d mismatches", k,
               CHAIN_LENGTH[k], CHAIN_INVERTED[k] ? "inverted" : "true    ", compared[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] != CHECKED)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "scan-shift: FAIL on %0d chains", failed);
    $display("scan-shift: PASS");
    $finish;
  end

  initial begin
    int longest;

    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      longest = (CHAIN_LENGTH[k] > longest) ? CHAIN_LENGTH[k] : longest;
    #(PERIOD * (longest + CHECKED + 16));
    $fatal(1, "scan-shift: FAIL timeout");
  end

endmodule
