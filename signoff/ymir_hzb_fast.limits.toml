# Ymir-HZB fast grade limits: 1.25 GHz for 20 Gb/s GDDR6, in A0's outline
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
period_ns      = 0.800          # 1.25 GHz: 64 bytes a cycle at 32 pins x 20 Gb/s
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

# Port budgets by interface, the same absolute figures as A0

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

# Power for IR drop: the specification's macro figures scaled by 1.25/1.125
# for one access a cycle

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 4.45
fakeram_256x64  = 2.78
fakeram7_64x21  = 0.89

# Throughput, printed by the bench's workload run at the grade's worst-case
# read latency (426.7 ns, 534 cycles of 0.8 ns)

[[goal]]
figure = "bench_plane_tiles_per_kcycle"
min    = 980

[[goal]]
figure = "bench_raw_tiles_per_kcycle"
min    = 245

# Outline and pins of A0, so the grade drops into the same partition

[[goal]]
figure = "die_area_um2"
max    = 43860

# Power recovery of release 1.2: workload power at SS at least 10% under
# release 1.1's 92.71 mW, on the unchanged workload case

[[goal]]
figure = "power_mw"
max    = 83.4
