# Ymir-HZB D0 limits: B1's design in the derivative's shorter strip
# Hold uncertainty and data-net transition are B0's silicon-correlated figures.

kind  = "block"
kit   = "asap7"
cells = 100000          # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[timing]
max_slew_ns = 0.110     # data nets, B0 figure

# Clocks: first matching entry binds

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.8888         # 1.125 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.0            # 250 MHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0           # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.027]

# Port budgets by interface

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = ["rop_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]          # tester: 40% of the shift period
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Power for IR drop: macro figures from the specification

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64  = 2.5
fakeram7_64x21  = 0.8

# Throughput, printed by the bench's workload run

[[goal]]
figure = "bench_plane_tiles_per_kcycle"
min    = 980

[[goal]]
figure = "bench_raw_tiles_per_kcycle"
min    = 245

# Outline of the derivative: 60% utilization at A0's height of 86.4 um, so
# the 84 um line banks still stand upright (A0's 43,857 um2 times 47/60)

[[goal]]
figure = "die_area_um2"
max    = 34360
