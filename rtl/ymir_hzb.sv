// ----------------------------------------------------------------
// ymir_hzb.sv  Depth pyramid builder, top level
// ----------------------------------------------------------------

module ymir_hzb #(
  parameter int EVAL_LANES = 1
) (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic          rop_cmd_valid,
  output logic          rop_cmd_ready,
  input  logic [127:0]  rop_cmd_desc,
  output logic          rop_done_valid,
  input  logic          rop_done_ready,
  output logic [7:0]    rop_done_status,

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

  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic core_rst;
  logic ring_rst;

  hzb_reset_sync u_core_rst (
    .clk     (core_clk),
    .arst_n  (core_rst_n),
    .rst     (core_rst)
  );

  hzb_reset_sync u_ring_rst (
    .clk     (ring_clk),
    .arst_n  (ring_rst_n),
    .rst     (ring_rst)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Command unit
  // ----------------------------------------------------------------

  logic          walk_start;
  logic          walk_slot;
  logic          walk_end;
  logic [19:0]   cur_depth_base;
  logic [25:0]   cur_meta_base;
  logic [11:0]   cur_width_m1;
  logic [11:0]   cur_height_m1;
  logic [31:0]   cur_clear;
  logic [223:0]  level_base;
  logic          rd_err;
  logic          wr_issue;
  logic          wr_issue_slot;
  logic          b_valid;
  logic          b_slot;
  logic          b_err;
  logic          stat_walking;
  logic          stat_busy;
  logic [1:0]    stat_queued;
  logic          done_taken;
  logic          done_error;

  hzb_cmd u_cmd (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .rop_cmd_valid   (rop_cmd_valid),
    .rop_cmd_ready   (rop_cmd_ready),
    .rop_cmd_desc    (rop_cmd_desc),
    .rop_done_valid  (rop_done_valid),
    .rop_done_ready  (rop_done_ready),
    .rop_done_status (rop_done_status),
    .walk_start      (walk_start),
    .walk_slot       (walk_slot),
    .walk_end        (walk_end),
    .depth_base      (cur_depth_base),
    .meta_base       (cur_meta_base),
    .width_m1        (cur_width_m1),
    .height_m1       (cur_height_m1),
    .clear_value     (cur_clear),
    .level_base      (level_base),
    .rd_err          (rd_err),
    .wr_issue        (wr_issue),
    .wr_issue_slot   (wr_issue_slot),
    .b_valid         (b_valid),
    .b_slot          (b_slot),
    .b_err           (b_err),
    .stat_walking    (stat_walking),
    .stat_busy       (stat_busy),
    .stat_queued     (stat_queued),
    .done_taken      (done_taken),
    .done_error      (done_error)
  );

  // ----------------------------------------------------------------
  // Walker and metadata cache
  // ----------------------------------------------------------------

  logic          iss_valid;
  logic          iss_absent;
  logic          iss_last;
  logic [25:0]   iss_line_addr;
  logic [6:0]    iss_nibble;
  logic [23:0]   iss_tile;
  logic          slot_free;
  logic [17:0]   lines_filled;
  logic          tile_retire;
  logic [1:0]    read_release;
  logic          pf_valid;
  logic          pf_ready;
  logic [25:0]   pf_line_addr;

  hzb_walker u_walker (
    .clk           (core_clk),
    .rst           (core_rst),
    .walk_start    (walk_start),
    .depth_base    (cur_depth_base),
    .meta_base     (cur_meta_base),
    .width_m1      (cur_width_m1),
    .height_m1     (cur_height_m1),
    .iss_valid     (iss_valid),
    .iss_absent    (iss_absent),
    .iss_last      (iss_last),
    .iss_line_addr (iss_line_addr),
    .iss_nibble    (iss_nibble),
    .iss_tile      (iss_tile),
    .slot_free     (slot_free),
    .lines_filled  (lines_filled),
    .tile_retire   (tile_retire),
    .read_release  (read_release),
    .pf_valid      (pf_valid),
    .pf_ready      (pf_ready),
    .pf_line_addr  (pf_line_addr)
  );

  logic          fill_valid;
  logic          fill_ready;
  logic [511:0]  fill_data;
  logic          fill_err;
  logic          cls_valid;
  logic [2:0]    cls_kind;
  logic [23:0]   cls_tile;
  logic          cls_last;
  logic          fill_rd_err;

  hzb_meta_cache u_cache (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .walk_start    (walk_start),
    .meta_base     (cur_meta_base),
    .iss_valid     (iss_valid),
    .iss_absent    (iss_absent),
    .iss_last      (iss_last),
    .iss_line_addr (iss_line_addr),
    .iss_nibble    (iss_nibble),
    .iss_tile      (iss_tile),
    .slot_free     (slot_free),
    .lines_filled  (lines_filled),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_err      (fill_err),
    .fill_rd_err   (fill_rd_err),
    .cls_valid     (cls_valid),
    .cls_kind      (cls_kind),
    .cls_tile      (cls_tile),
    .cls_last      (cls_last)
  );

  // ----------------------------------------------------------------
  // Tile fetch, evaluators and reducer
  // ----------------------------------------------------------------

  logic                      rd_valid;
  logic                      rd_ready;
  logic [31:0]               rd_addr;
  logic                      rd_raw;
  logic                      beat_valid;
  logic                      beat_ready;
  logic [511:0]              beat_data;
  logic                      beat_err;
  logic [EVAL_LANES-1:0]     ev_valid;
  logic [EVAL_LANES*96-1:0]  ev_plane;
  logic [EVAL_LANES*64-1:0]  ev_range;
  logic                      red_valid;
  logic                      red_first;
  logic                      red_last;
  logic [511:0]              red_beat;
  logic [63:0]               red_range;
  logic                      leaf_valid;
  logic                      leaf_ready;
  logic [63:0]               leaf_range;
  logic                      leaf_present;
  logic                      leaf_last;
  logic                      tile_rd_err;
  logic                      cnt_tile;
  logic                      cnt_clear;
  logic                      cnt_plane;
  logic                      cnt_raw;

  hzb_fetch #(
    .EVAL_LANES (EVAL_LANES)
  ) u_fetch (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .clear_value  (cur_clear),
    .cls_valid    (cls_valid),
    .cls_kind     (cls_kind),
    .cls_tile     (cls_tile),
    .cls_last     (cls_last),
    .tile_retire  (tile_retire),
    .read_release (read_release),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_addr      (rd_addr),
    .rd_raw       (rd_raw),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_err     (beat_err),
    .ev_valid     (ev_valid),
    .ev_plane     (ev_plane),
    .ev_range     (ev_range),
    .red_valid    (red_valid),
    .red_first    (red_first),
    .red_last     (red_last),
    .red_beat     (red_beat),
    .red_range    (red_range),
    .leaf_valid   (leaf_valid),
    .leaf_ready   (leaf_ready),
    .leaf_range   (leaf_range),
    .leaf_present (leaf_present),
    .leaf_last    (leaf_last),
    .tile_rd_err  (tile_rd_err),
    .cnt_tile     (cnt_tile),
    .cnt_clear    (cnt_clear),
    .cnt_plane    (cnt_plane),
    .cnt_raw      (cnt_raw)
  );

  hzb_plane_eval u_eval0 (
    .clk      (core_clk),
    .rst      (core_rst),
    .in_valid (ev_valid[0]),
    .in_plane (ev_plane[95:0]),
    .out_range(ev_range[63:0])
  );

  if (EVAL_LANES > 1) begin : g_lane1
    hzb_plane_eval u_eval1 (
      .clk      (core_clk),
      .rst      (core_rst),
      .in_valid (ev_valid[1]),
      .in_plane (ev_plane[191:96]),
      .out_range(ev_range[127:64])
    );
  end

  hzb_reducer u_reducer (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (red_valid),
    .in_first  (red_first),
    .in_last   (red_last),
    .in_beat   (red_beat),
    .out_range (red_range)
  );

  assign rd_err = tile_rd_err | fill_rd_err;

  // ----------------------------------------------------------------
  // Merger and write combiner
  // ----------------------------------------------------------------

  logic [6:0]    node_valid;
  logic [6:0]    node_ready;
  logic [447:0]  node_range;
  logic [6:0]    node_present;
  logic          merge_end;
  logic          wr_valid;
  logic          wr_ready;
  logic [31:0]   wr_addr;
  logic [511:0]  wr_data;
  logic [63:0]   wr_strb;
  logic          wr_slot;

  hzb_merge u_merge (
    .clk          (core_clk),
    .rst          (core_rst),
    .walk_start   (walk_start),
    .width_m1     (cur_width_m1),
    .height_m1    (cur_height_m1),
    .leaf_valid   (leaf_valid),
    .leaf_ready   (leaf_ready),
    .leaf_range   (leaf_range),
    .leaf_present (leaf_present),
    .leaf_last    (leaf_last),
    .node_valid   (node_valid),
    .node_ready   (node_ready),
    .node_range   (node_range),
    .node_present (node_present),
    .merge_end    (merge_end)
  );

  hzb_wcomb u_wcomb (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .walk_start   (walk_start),
    .walk_slot    (walk_slot),
    .level_base   (level_base),
    .node_valid   (node_valid),
    .node_ready   (node_ready),
    .node_range   (node_range),
    .node_present (node_present),
    .merge_end    (merge_end),
    .walk_end     (walk_end),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_strb      (wr_strb),
    .wr_slot      (wr_slot)
  );

  // ----------------------------------------------------------------
  // AXI4 port
  // ----------------------------------------------------------------

  hzb_axi u_axi (
    .clk           (core_clk),
    .rst           (core_rst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_addr       (rd_addr),
    .rd_raw        (rd_raw),
    .pf_valid      (pf_valid),
    .pf_ready      (pf_ready),
    .pf_line_addr  (pf_line_addr),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_err      (beat_err),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_err      (fill_err),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_slot       (wr_slot),
    .wr_issue      (wr_issue),
    .wr_issue_slot (wr_issue_slot),
    .b_valid       (b_valid),
    .b_slot        (b_slot),
    .b_err         (b_err)
  );

  // ----------------------------------------------------------------
  // Register ring and registers
  // ----------------------------------------------------------------

  logic          xreq;
  logic          xwrite;
  logic [9:0]    xaddr;
  logic [31:0]   xwdata;
  logic          xack;
  logic          xerr;
  logic [31:0]   xrdata;

  hzb_ring u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .xreq           (xreq),
    .xwrite         (xwrite),
    .xaddr          (xaddr),
    .xwdata         (xwdata),
    .xack           (xack),
    .xerr           (xerr),
    .xrdata         (xrdata)
  );

  hzb_csr u_csr (
    .clk          (core_clk),
    .rst          (core_rst),
    .ring_rst_n   (ring_rst_n),
    .xreq         (xreq),
    .xwrite       (xwrite),
    .xaddr        (xaddr),
    .xwdata       (xwdata),
    .xack         (xack),
    .xerr         (xerr),
    .xrdata       (xrdata),
    .stat_walking (stat_walking),
    .stat_busy    (stat_busy),
    .stat_queued  (stat_queued),
    .done_taken   (done_taken),
    .done_error   (done_error),
    .cnt_tile     (cnt_tile),
    .cnt_clear    (cnt_clear),
    .cnt_plane    (cnt_plane),
    .cnt_raw      (cnt_raw)
  );

endmodule
