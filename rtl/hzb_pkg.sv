// ----------------------------------------------------------------
// hzb_pkg.sv  Shared constants of Ymir-HZB
// ----------------------------------------------------------------

package hzb_pkg;

  // tile kinds in the lookup pipeline and tile queue
  localparam logic [2:0] KIND_CLEAR  = 3'd0;
  localparam logic [2:0] KIND_PLANE1 = 3'd1;
  localparam logic [2:0] KIND_PLANE2 = 3'd2;
  localparam logic [2:0] KIND_RAW    = 3'd3;
  localparam logic [2:0] KIND_ABSENT = 3'd4;
  localparam logic [2:0] KIND_ERROR  = 3'd5;

  // sizes
  localparam int TILE_QUEUE_DEPTH = 512;
  localparam int READ_QUEUE_DEPTH = 16;
  localparam int PREFETCH_LINES   = 8;
  localparam int MAX_WRITES       = 32;

  // datapath latencies, input register to output register
  localparam int EVAL_LATENCY   = 13;
  localparam int REDUCE_LATENCY = 6;

  // FP32 constants
  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_ONE  = 32'h3F80_0000;

endpackage
