# ----------------------------------------------------------------
# place.tcl  Global placement, scan chains, repair, legal placement
# ----------------------------------------------------------------
source flow/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# ================================================================
# Global placement
# ================================================================
# A moderate density and one free site beside every flop leave room for
# the hold buffers that later steps add next to them
set place_density 0.55
set flop_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^SDFH} [$master getName]]} {
            lappend flop_masters [$master getName]
        }
    }
}
set_placement_padding -masters $flop_masters -right 1

global_placement -timing_driven -density $place_density

# ================================================================
# Scan chains
# ================================================================
source flow/scan_stitch.tcl

# ================================================================
# Repair and legal placement
# ================================================================
# The SDC states 150 ps. Repair aims at 105 ps, under the 110 ps of the
# next revision, so that its ECO has little to mend.
set repair_slew 105
set slew_margin [expr {100.0 * (1.0 - $repair_slew / 150.0)}]

estimate_parasitics -placement
repair_design -slew_margin $slew_margin

detailed_placement
check_placement -verbose

# ================================================================
# Checks
# ================================================================
source flow/check_macros.tcl
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
source flow/check_constraints.tcl

# ================================================================
# Reports
# ================================================================
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
# Tag read, compare and way select to the line banks' address pins
set tag_outputs  [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x21"] -filter "direction == output"]
set line_address [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128"] -filter "name =~ addr_in*"]
report_checks -path_delay max -from $tag_outputs -to $line_address -fields {slew cap fanout} -digits 1 > $reports/place_tag_to_line.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt

# Cells by threshold voltage, taps aside
set flavors {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^TAPCELL} $master]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        dict incr flavors $flavor
    }
}
set stream [open $reports/place_cells.rpt w]
puts $stream [format "cells %d  RVT %d  LVT %d  SLVT %d (%.1f%%)" $cells [dict get $flavors R] [dict get $flavors L] \
    [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $cells}]]
close $stream
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(OUT_NETLIST)
