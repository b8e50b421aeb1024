# ----------------------------------------------------------------
# b1_chain2.sby  Decision chain of the command unit by induction
# ----------------------------------------------------------------
# B1_FORMAL_RTL names the folder of the command unit under proof and
# B1_FORMAL_ECO that of the harness.

[tasks]
queue    unit
product  unit
decision unit cut
offsets
multiply
cover    unit cut

# The base case of each proof task reaches past the step that its
# planted bugs act in, so that a bug ends the task FAIL with a trace
# from reset and not only with a failed induction step. The decision
# task's reaches the first decision, in cycle 20.
[options]
queue:    mode  prove
queue:    depth 8
product:  mode  prove
product:  depth 9
decision: mode  prove
decision: depth 22
offsets:  mode  bmc
offsets:  depth 1
multiply: mode  bmc
multiply: depth 1
cover:    mode  cover
cover:    depth 24
timeout   3600

[engines]
smtbmc --nomem --unroll z3 -- --noincr

[script]
queue:    read_slang -D B1_QUEUE hzb_pkg.sv hzb_clock_gate.sv hzb_cmd.sv b1_formal.sv b1_chain2.sv --top b1_chain2
product:  read_slang -D B1_PRODUCT hzb_pkg.sv hzb_clock_gate.sv hzb_cmd.sv b1_formal.sv b1_chain2.sv --top b1_chain2
decision: read_slang -D B1_DECISION hzb_pkg.sv hzb_clock_gate.sv hzb_cmd.sv b1_formal.sv b1_chain2.sv --top b1_chain2
cover:    read_slang -D B1_DECISION hzb_pkg.sv hzb_clock_gate.sv hzb_cmd.sv b1_formal.sv b1_chain2.sv --top b1_chain2
offsets:  read_slang b1_formal.sv b1_chain2.sv --top b1_chain2_offsets
multiply: read_slang b1_formal.sv --top b1_multiply
unit:     prep -top b1_chain2
offsets:  prep -top b1_chain2_offsets
multiply: prep -top b1_multiply

# verdict free for the queue, product free for the decision
queue: cutpoint w:dut.range_over
cut:   cutpoint w:dut.mul_product

# gated registers onto the core clock
unit: formalff -declockgate
opt_clean
cut:  select -assert-none w:dut.mul_part
select -assert-none t:$dlatch*
unit: select -set registers t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$aldff t:$aldffe
unit: select -assert-min 1 @registers
unit: select -assert-none @registers %x:+[CLK] @registers %d w:clk %d

[files]
$B1_FORMAL_RTL/hzb_pkg.sv
$B1_FORMAL_RTL/hzb_clock_gate.sv
$B1_FORMAL_RTL/hzb_cmd.sv
$B1_FORMAL_ECO/b1_formal.sv
$B1_FORMAL_ECO/b1_chain2.sv
