# ----------------------------------------------------------------
# b1_formal.sby  Rejection rule proof of the command unit
# ----------------------------------------------------------------
# B1_FORMAL_RTL names the folder of the command unit under proof.

[tasks]
rule
multiply
products
decision
cover

[options]
rule:     mode  bmc
rule:     depth 1
multiply: mode  bmc
multiply: depth 1
products: mode  bmc
products: depth 42
decision: mode  bmc
decision: depth 42
cover:    mode  cover
cover:    depth 42

# z3 starts afresh for each check on the unrolled steps, which lets it
# substitute the held values; its incremental mode stalls on them.
[engines]
smtbmc --nomem --unroll z3 -- --noincr

[script]
rule:     read_slang hzb_pkg.sv hzb_clock_gate.sv hzb_cmd.sv b1_formal.sv b1_rule.sv --top b1_rule
multiply: read_slang hzb_pkg.sv hzb_clock_gate.sv hzb_cmd.sv b1_formal.sv --top b1_multiply
products: read_slang hzb_pkg.sv hzb_clock_gate.sv hzb_cmd.sv b1_formal.sv --top b1_formal
decision: read_slang -D B1_DECISION hzb_pkg.sv hzb_clock_gate.sv hzb_cmd.sv b1_formal.sv --top b1_formal
cover:    read_slang hzb_pkg.sv hzb_clock_gate.sv hzb_cmd.sv b1_formal.sv --top b1_formal
rule:     prep -top b1_rule
multiply: prep -top b1_multiply
products: prep -top b1_formal
decision: prep -top b1_formal
cover:    prep -top b1_formal

# the slots and the multiplier, proved by the products task
decision: cutpoint w:dut.mul_product
decision: cutpoint w:dut.depth_base w:dut.meta_base w:dut.pyr_base w:dut.width_m1 w:dut.height_m1

# gated registers onto the core clock
formalff -declockgate
opt_clean
decision: select -assert-none w:dut.mul_part
select -assert-none t:$dlatch*
select -set registers t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$aldff t:$aldffe
products: select -assert-min 1 @registers
select -assert-none @registers %x:+[CLK] @registers %d w:clk %d
select -assert-none t:$mem_v2 %x:+[WR_CLK,RD_CLK] t:$mem_v2 %d w:clk %d

[files]
$B1_FORMAL_RTL/hzb_pkg.sv
$B1_FORMAL_RTL/hzb_clock_gate.sv
$B1_FORMAL_RTL/hzb_cmd.sv
eco/b1_formal.sv
eco/b1_rule.sv
