# ----------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------
# Times in ps and capacitance in fF, the units of the ASAP7 libraries.

# ================================================================
# Clocks
# ================================================================
set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ================================================================
# Mode
# ================================================================
# Scan enable is held high, so every scan flop loads its scan input and
# the clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# ================================================================
# Environment and design rules
# ================================================================
set input_driver        BUFx4_ASAP7_75t_R
set output_load         5
set max_data_transition 150

set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]
set_load $output_load [all_outputs]
set_max_transition $max_data_transition [current_design]

# ================================================================
# On-chip variation
# ================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take 10%
set typical_only [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only
set_timing_derate -late  -cell_check 1.10 $typical_only

# ================================================================
# Tester budgets, 40% of the shift period on each side
# ================================================================
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

set tester_budget 4000

# Chain 7 holds the ring_clk flops, chains 0 to 6 the core_clk flops
set ring_inputs  [get_ports {ring_in_* scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set core_inputs  [get_ports -filter "direction == input" {axi_* rop_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {axi_* rop_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_arrival -max $tester_budget $core_inputs
set_input_delay  {*}$core_arrival -min 0              $core_inputs
set_output_delay {*}$core_arrival -max $tester_budget $core_outputs
set_output_delay {*}$core_arrival -min 0              $core_outputs

set_input_delay  {*}$ring_arrival -max $tester_budget $ring_inputs
set_input_delay  {*}$ring_arrival -min 0              $ring_inputs
set_output_delay {*}$ring_arrival -max $tester_budget $ring_outputs
set_output_delay {*}$ring_arrival -min 0              $ring_outputs

# ================================================================
# Exceptions
# ================================================================
# The two clocks stay asynchronous to each other in shift. No chain
# crosses between them, and the functional crossings are bounded to
# one shift period with no hold check.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold                              -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold                              -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The resets clear their own reset synchronizers asynchronously and reach
# the other domain only at a synchronizer's first stage, so recovery and
# those paths are bounded to one shift period, and removal and hold are
# not checked.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $shift_period -from $reset_inputs
set_false_path -hold                              -from $reset_inputs
