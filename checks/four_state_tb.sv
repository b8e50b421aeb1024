// ----------------------------------------------------------------
// four_state_tb.sv  Control outputs known after both resets
// ----------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.8888;
  localparam real RING_PERIOD = 4.0;
  localparam real RESET_TIME  = 16.0;
  localparam int  RING_CYCLES = 50;

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  wire rop_cmd_ready;
  wire rop_done_valid;
  wire axi_awvalid;
  wire axi_wvalid;
  wire axi_arvalid;
  wire axi_rready;
  wire axi_bready;
  wire ring_out_valid;

  // Every input idle, scan off
  ymir_hzb dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (),
    .rop_cmd_valid   (1'b0),
    .rop_cmd_ready   (rop_cmd_ready),
    .rop_cmd_desc    (128'd0),
    .rop_done_valid  (rop_done_valid),
    .rop_done_ready  (1'b0),
    .rop_done_status (),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (1'b0),
    .axi_awaddr      (),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (1'b0),
    .axi_wdata       (),
    .axi_wstrb       (),
    .axi_bvalid      (1'b0),
    .axi_bready      (axi_bready),
    .axi_bresp       (2'd0),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (1'b0),
    .axi_araddr      (),
    .axi_arid        (),
    .axi_arlen       (),
    .axi_arsize      (),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rdata       (512'd0),
    .axi_rid         (4'd0),
    .axi_rresp       (2'd0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (32'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   ()
  );

  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{"rop_cmd_ready", "rop_done_valid", "axi_awvalid", "axi_wvalid",
                                        "axi_arvalid", "axi_rready", "axi_bready", "ring_out_valid"};
  wire [OUTPUTS-1:0] controls = {ring_out_valid, axi_bready, axi_rready, axi_arvalid,
                                 axi_wvalid, axi_awvalid, rop_done_valid, rop_cmd_ready};

  // ================================================================
  // Samples at both clocks' falling edges from the release on
  // ================================================================
  bit checking;
  int samples;
  int unknown [OUTPUTS];

  always @(negedge core_clk or negedge ring_clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0)
            $display("four-state: %s is %b at %0.3f ns", NAMES[i], controls[i], $realtime);
          unknown[i]++;
        end
      end
    end
  end

  // The registers start unknown, so a run that shows every control output
  // known before the first clock edge isn't four-state.
  initial begin
    int failed;

    #(CORE_PERIOD / 4);
    if (!$isunknown(controls))
      $fatal(1, "four-state: FAIL control outputs known before the first clock edge");

    #(RESET_TIME - CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;
    #(RING_CYCLES * RING_PERIOD);
    checking   = 1'b0;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("four-state: %s %0d of %0d samples unknown", NAMES[i], unknown[i], samples);
      if (unknown[i] != 0)
        failed++;
    end
    if (samples < RING_CYCLES)
      $fatal(1, "four-state: FAIL only %0d samples", samples);
    if (failed != 0)
      $fatal(1, "four-state: FAIL %0d control outputs unknown", failed);
    $display("four-state: PASS");
    $finish;
  end

endmodule
