# ----------------------------------------------------------------
# route.tcl  Global route, repair, detailed route
# ----------------------------------------------------------------
set two_corners 1
source flow/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set reports $::env(REPORTS)
set block   [ord::get_db_block]

# ================================================================
# Layers
# ================================================================
# Signals on M2 to M7, clocks on M4 to M7. M1 carries only the cells'
# own pins and rails. A quarter of every layer is held back for pin
# access and vias, as the kit's own flow does.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ================================================================
# Global route
# ================================================================
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on global-route wires, at the working targets of the clock tree
# stage (105 ps transitions, 5 ps of extra hold margin at the fast corner)
set repair_slew 105
set hold_margin 5
global_route -start_incremental
# Scan enable freed for its buffer tree, as at placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin [expr {100.0 * (1.0 - $repair_slew / double($::max_data_transition))}]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/groute_hold.rpt
set path_stage   "global route"
set path_summary $reports/groute_paths.txt
source flow/report_paths.tcl
puts "route: global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ================================================================
# Detailed route
# ================================================================
# A route that has not closed in its time is stopped, and its markers
# are read rather than routed again
set route_seconds 3600
detailed_route \
    -output_drc          $reports/route_drc.rpt \
    -droute_time_limit   $route_seconds \
    -verbose             1

# ASAP7's technology LEF has no antenna rules and the kit no diode cell,
# so this check has nothing to find; it stays to show that
check_antennas -report_file $reports/antenna.rpt

source flow/check_macros.tcl
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# ================================================================
# Reports
# ================================================================
# Extraction drops the router's patches, so it follows the writes
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
source flow/check_constraints.tcl
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/route_limits.rpt
set path_stage   "detailed route"
set path_summary [file join [file dirname $reports] worst_paths.txt]
source flow/report_paths.tcl
puts "route: detailed route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
