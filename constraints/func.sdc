# ----------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------
# Times in ps and capacitance in fF, the units of the ASAP7 libraries.

# ================================================================
# Clocks
# ================================================================
set core_period 888.8
set ring_period 4000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ================================================================
# Mode
# ================================================================
# Scan enable is held low, so every scan flop captures its functional
# input and the clock gate follows its enable. Shift is timed by shift.sdc.
set_case_analysis 0 [get_ports scan_en]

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
# Port budgets, counted from the mean clock arrival at the registers
# ================================================================
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# AXI4 master, south edge
set axi_budget  360
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$core_arrival -max $axi_budget $axi_inputs
set_input_delay  {*}$core_arrival -min 0           $axi_inputs
set_output_delay {*}$core_arrival -max $axi_budget $axi_outputs
set_output_delay {*}$core_arrival -min 0           $axi_outputs

# ROP link, north edge
set rop_budget  400
set rop_inputs  [get_ports -filter "direction == input"  rop_*]
set rop_outputs [get_ports -filter "direction == output" rop_*]
set_input_delay  {*}$core_arrival -max $rop_budget $rop_inputs
set_input_delay  {*}$core_arrival -min 0           $rop_inputs
set_output_delay {*}$core_arrival -max $rop_budget $rop_outputs
set_output_delay {*}$core_arrival -min 0           $rop_outputs

# Register ring, west in and east out
set ring_budget  2000
set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay  {*}$ring_arrival -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_arrival -min 0            $ring_inputs
set_output_delay {*}$ring_arrival -max $ring_budget $ring_outputs
set_output_delay {*}$ring_arrival -min 0            $ring_outputs

# ================================================================
# Exceptions
# ================================================================
# Scan ports get delays on their chain's clock so that they count as
# clocked. Scan inputs reach only the scan pins, and scan outputs come
# only from the chain ends, so both are timed in shift mode alone.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_arrival 0 $core_scan_inputs
set_output_delay {*}$core_arrival 0 $core_scan_outputs
set_input_delay  {*}$ring_arrival 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival 0 [get_ports {scan_out[7]}]
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]

# The ring and core clocks are asynchronous. Every crossing goes through
# a two-flop synchronizer or holds its data until a synchronized toggle
# loads it, so the path is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold                             -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold                             -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The resets are asserted and released at any time. Each clears both
# flops of its own reset synchronizer asynchronously and reaches the other
# domain only at the first stage of that side's two-flop synchronizer, so
# release is resolved by the second stage. Recovery at the clear pins and
# the path into the other synchronizer are bounded to one core period,
# and removal and hold are not checked.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold                             -from $reset_inputs
