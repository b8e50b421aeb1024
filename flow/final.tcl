# ----------------------------------------------------------------
# final.tcl  Fill, final checks and views for sign-off
# ----------------------------------------------------------------
set two_corners 1
source flow/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(REPORTS)
set block   [ord::get_db_block]

# ================================================================
# Slew repair on the routed wires
# ================================================================
source flow/eco_slew.tcl

# ================================================================
# Fill
# ================================================================
# Decap first where it fits, then plain fillers. Each gap takes the
# threshold flavour of its neighbours, so every flavour is offered.
set fillers {}
foreach flavor [list R L $::env(CLOCK_FLAVOR)] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ================================================================
# Checks
# ================================================================
source flow/check_macros.tcl
check_power_grid -net VDD
check_power_grid -net VSS
set markers [detailed_route -check_only -output_drc $reports/final_drc.rpt]
puts "final: router check after fill done"

# ================================================================
# Views
# ================================================================
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [list $::env(TAP_CELL) FILLER* DECAP*] $::env(OUT_NETLIST)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/final_limits.rpt
report_clock_latency -digits 1 > $reports/final_latency.rpt
set path_stage   "fill"
set path_summary [file join [file dirname $reports] worst_paths.txt]
source flow/report_paths.tcl
puts "final: extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
