// ----------------------------------------------------------------
// hzb_tb_rop.sv  ROP model, sends descriptors and takes completions
// ----------------------------------------------------------------

`timescale 1ns/1ps

module hzb_tb_rop (
  input  logic         clk,
  input  logic         rst_n,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_desc,
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [7:0]   done_status
);

  import hzb_tb_pkg::*;

  longint     cycle         = 0;
  int         current       = -1;
  int         since_release = 0;
  bit         offered       = 0;
  bit         done_wait     = 0;
  logic [7:0] done_held     = 0;
  int         low_edges     = 0;
  bit         powered       = 0;

  // outputs of the block in reset, once the reset has had an edge to act
  // (two at power-up, where the reset is low from time 0)
  always @(posedge clk) begin
    low_edges = rst_n ? 0 : low_edges + 1;
    if (rst_n)
      powered = 1;
    if (low_edges > (powered ? 1 : 2) && (cmd_ready || done_valid))
      fail($sformatf("ROP output high in core reset: rop_cmd_ready %b rop_done_valid %b",
                     cmd_ready, done_valid));
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid     <= 1'b0;
      cmd_desc      <= '0;
      done_ready    <= 1'b0;
      current        = -1;
      since_release  = 0;
      offered        = 0;
      done_wait      = 0;
      rop_done_stalled = 0;
    end else begin
      cycle++;
      since_release++;

      // descriptors, the first offered in the first cycle after reset
      if (cmd_valid && cmd_ready) begin
        if (trace)
          $display("trace: command %0d accepted at edge %0d after the core reset", current, since_release);
        command_accepted(current, cycle);
        current       = -1;
        last_activity = core_cycle;
      end
      if (current < 0 && rop_send.size() > 0 && since_release >= 2) begin
        current = rop_send.pop_front();
        cmds[current].state = CMD_SENT;
        if (trace)
          $display("trace: command %0d offered at edge %0d after the core reset", current, since_release);
        cmd_valid <= 1'b1;
        cmd_desc  <= cmds[current].desc;
      end else if (current < 0) begin
        cmd_valid <= 1'b0;
      end

      // completions
      if (done_wait && !(done_valid && done_status == done_held))
        fail($sformatf("completion %h dropped or changed before rop_done_ready", done_held));
      if (done_valid && !offered) begin
        completion_offered();
        offered = 1;
      end
      if (done_valid && done_ready) begin
        command_completed(done_status);
        offered       = 0;
        last_activity = core_cycle;
      end
      done_wait        = done_valid && !done_ready;
      done_held        = done_status;
      rop_done_stalled = done_wait ? rop_done_stalled + 1 : 0;

      done_ready <= !done_hold && (!done_random || $urandom_range(3, 0) != 0);
    end
  end

endmodule
