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
# the hold buffers that later steps add next to them. The level sets the
# density (0.55 in A0's strip).
set place_density $::env(PLACE_DENSITY)
set flop_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^SDFH} [$master getName]]} {
            lappend flop_masters [$master getName]
        }
    }
}
set_placement_padding -masters $flop_masters -right 1

# ================================================================
# Port buffers
# ================================================================
# Every input that switches gets a buffer of its own at the pin, so that
# no outside driver sees the block's logic. Clocks and the scan enable,
# held by case analysis, are left out; the scan enable's tree is built by
# repair below.
buffer_ports -inputs

# ================================================================
# Port registers at their pins
# ================================================================
# Every data and valid port is registered next to its pin. The placer
# alone pulls such a register toward its logic (a write-data register
# landed 357 um from its pin), so the registers are set down in the
# rows along their pin's edge and held there through global placement.
set port_rows 6
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

source flow/port_registers.tcl

set wanted {}
set seen {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(scan_|core_clk|ring_clk|core_rst_n|ring_rst_n)} [$bterm getName]]} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pin_y <= [$core yMin]} {
        set edge south
        set along $pin_x
    } elseif {$pin_y >= [$core yMax]} {
        set edge north
        set along $pin_x
    } elseif {$pin_x <= [$core xMin]} {
        set edge west
        set along $pin_y
    } else {
        set edge east
        set along $pin_y
    }
    foreach inst [port_flops $bterm] {
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        lappend wanted [list $edge $along $inst]
    }
}

# Macro keep-outs that a lane crosses, as spans along it
set keepouts [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc clear_spot {spans start size step origin} {
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$start < $high && $low < $start + $size} {
            set start [expr {$high + ($step - ($high - $origin) % $step) % $step}]
        }
    }
    return $start
}

# Rows along the north and south edges, columns along the others. Each
# register, in pin order, takes the lane where it lands nearest its pin,
# past any macro keep-out on that lane.
set column_step [expr {32 * $site_width}]
set anchored {}
foreach edge {south north west east} {
    set lanes {}
    for {set k 0} {$k < $port_rows} {incr k} {
        switch $edge {
            south {lappend lanes [expr {[$core yMin] + $k * $row_height}]}
            north {lappend lanes [expr {[$core yMax] - ($k + 1) * $row_height}]}
            west  {lappend lanes [expr {[$core xMin] + $k * $column_step}]}
            east  {lappend lanes [expr {[$core xMax] - ($k + 1) * $column_step}]}
        }
    }
    set blocked {}
    foreach lane $lanes {
        set spans {}
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$edge in {south north}} {
                if {$y0 < $lane + $row_height && $lane < $y1} {lappend spans [list $x0 $x1]}
            } elseif {$x0 < $lane + $column_step && $lane < $x1} {
                lappend spans [list $y0 $y1]
            }
        }
        lappend blocked $spans
    }
    set low [expr {$edge in {south north} ? [$core xMin] : [$core yMin]}]
    set free [lmap lane $lanes {set low}]
    foreach item [lsort -integer -index 1 [lsearch -all -inline -index 0 $wanted $edge]] {
        lassign $item edge along inst
        if {$edge in {south north}} {
            set size [[$inst getMaster] getWidth]
            set step $site_width
        } else {
            set size $row_height
            set step $row_height
        }
        set start [expr {$along - $size / 2}]
        set start [expr {max($low, $start - ($start - $low) % $step)}]
        set spots {}
        for {set k 0} {$k < $port_rows} {incr k} {
            lappend spots [clear_spot [lindex $blocked $k] [expr {max($start, [lindex $free $k])}] $size $step $low]
        }
        set best 0
        for {set k 1} {$k < $port_rows} {incr k} {
            if {[lindex $spots $k] < [lindex $spots $best]} {
                set best $k
            }
        }
        set at [lindex $spots $best]
        lset free $best [expr {$at + $size + ($edge in {south north} ? $step : 0)}]
        if {$edge in {south north}} {
            $inst setLocation $at [lindex $lanes $best]
        } else {
            $inst setLocation [lindex $lanes $best] $at
        }
        $inst setPlacementStatus FIRM
        dict set anchored [$inst getName] $inst
    }
}
puts "place: [dict size $anchored] port registers set down at their pins"

# Run 5 overflowed five or six gcell edges by one track each, at the south
# ends of the bank channels and under the tag cluster. Routability-driven
# placement swells the cells where global routing finds them short of
# tracks, and aims at 90% of the capacity so that no edge is left at it.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $place_density

dict for {name inst} $anchored {
    $inst setPlacementStatus PLACED
}

# ================================================================
# Spare cells
# ================================================================
if {$::env(SPARES)} {
    source flow/spares.tcl
}

# ================================================================
# Scan chains
# ================================================================
source flow/scan_stitch.tcl

# ================================================================
# Repair and legal placement
# ================================================================
# Repair aims at 105 ps, under the 110 ps of B0 and the fast grade, so
# that B0's ECO has little to mend. The margin is counted from the SDC's
# own limit, max_data_transition (150 ps in A0).
set repair_slew 105
set slew_margin [expr {100.0 * (1.0 - $repair_slew / double($::max_data_transition))}]

estimate_parasitics -placement
# Repair skips nets under case analysis, and the scan enable reaches every
# flop and clock gate, so it is freed while its buffer tree is built
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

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
report_checks -path_delay max -through $tag_outputs -to $line_address -fields {slew cap fanout} -digits 1 > $reports/place_tag_to_line.rpt
set path_stage   placement
set path_summary [file join [file dirname $reports] worst_paths.txt]
source flow/report_paths.tcl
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
