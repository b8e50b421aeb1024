# ----------------------------------------------------------------
# d1_final.tcl  D1 database, checks and reports from the spliced DEF
# ----------------------------------------------------------------
set two_corners 1
source flow/libraries.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(REPORTS)

# ================================================================
# Checks
# ================================================================
check_placement -verbose
source flow/check_macros.tcl
check_power_grid -net VDD
check_power_grid -net VSS
set markers [detailed_route -check_only -output_drc $reports/d1_drc.rpt]
puts "d1_final: router check done"

# ================================================================
# Views
# ================================================================
write_db  $::env(OUT_DB)
write_verilog -remove_cells [list $::env(TAP_CELL) FILLER* DECAP*] $::env(OUT_NETLIST)

# ================================================================
# Timing on the extracted wires
# ================================================================
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/d1_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/d1_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/d1_limits.rpt
report_clock_latency -digits 1 > $reports/d1_latency.rpt

# Paths through the nets that D1 routed, worst setup and hold of each
set through [open $reports/d1_nets.rpt w]
foreach name [split [string trim [read [open $::env(NETS)]]] "\n"] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $through "$name: not in the netlist"
        continue
    }
    foreach delay {max min} {
        set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
        foreach path $paths {
            puts $through [format "%-28s %-3s slack %8.1f  %s -> %s" $name $delay [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $through

set path_stage   "D1"
set path_summary [file join [file dirname $reports] worst_paths.txt]
source flow/report_paths.tcl
puts "d1_final: extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
