# ----------------------------------------------------------------
# report_paths.tcl  Worst setup paths by unit and tag path
# ----------------------------------------------------------------
# Sourced by a stage after its parasitics are estimated or extracted.
# path_stage names the stage, path_summary the file to write.

proc path_unit {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return ports
}

# A bus bit and its neighbours count as one path
proc path_bus {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$_[A-Z0-9_]+_(/[A-Z]+)?$} $name {} name
    regsub {/[A-Za-z_]+$} $name {} name
    return $name
}

# Cells between start and end, and those of them that are not buffers
proc path_depth {path} {
    set cells 0
    set logic 0
    set points [get_property $path points]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set instance [get_property $pin instance]
        if {$instance eq "NULL" || $instance eq ""} continue
        incr cells
        if {![regexp {^(BUF|INV|HB)} [get_property $instance ref_name]]} {
            incr logic
        }
    }
    return [list $cells $logic]
}

set summary [open $path_summary w]
puts $summary "Setup paths of ymir_hzb after $path_stage, slow corner (SS, 0.63 V, 100 C) with 5% OCV"
puts $summary ""

# ================================================================
# Endpoints by unit
# ================================================================
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set units {}
foreach path $ends {
    set slack [get_property $path slack]
    if {$slack eq "INF"} continue
    set unit [path_unit [get_full_name [get_property $path endpoint]]]
    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack 0 0.0 0]
    }
    lassign [dict get $units $unit] worst failing total count
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    dict set units $unit [list [expr {min($worst, $slack)}] $failing $total [incr count]]
}

puts $summary "Endpoints by the unit that holds them"
puts $summary [format "  %-12s %9s %9s %11s %9s" unit endpoints failing tns_ps worst_ps]
foreach unit [lsort -real -index 1 [lmap {unit figures} $units {list $unit [lindex $figures 0]}]] {
    lassign [dict get $units [lindex $unit 0]] worst failing total count
    puts $summary [format "  %-12s %9d %9d %11.1f %9.1f" [lindex $unit 0] $count $failing $total $worst]
}
puts $summary ""

# ================================================================
# Worst distinct paths
# ================================================================
set distinct 20
set seen {}
set rank 0
puts $summary "The $distinct worst distinct paths (one for each pair of start and end bus)"
puts $summary [format "  %4s %9s %6s %6s  %-44s %s" rank slack_ps cells logic start end]
foreach path $ends {
    set slack [get_property $path slack]
    if {$slack eq "INF"} continue
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key "[path_bus $start] [path_bus $end]"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    lassign [path_depth $path] cells logic
    puts $summary [format "  %4d %9.1f %6d %6d  %-44s %s" [incr rank] $slack $cells $logic $start $end]
    if {$rank == $distinct} break
}
puts $summary ""

# ================================================================
# Tag read to line bank address
# ================================================================
# The tag read, compare and way select reach every bank's address pins
# in one cycle, so the worst path to each bank is given
set tag_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x21"] -filter "direction == output"]
puts $summary "Tag macro outputs to the line banks' address pins"
puts $summary [format "  %-36s %9s %9s %6s %6s  %s" bank slack_ps arrival cells logic start]
foreach bank [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    set address [get_pins -of_objects $bank -filter "name =~ addr_in*"]
    set path [find_timing_paths -path_delay max -through $tag_outputs -to $address -group_path_count 1]
    if {![llength $path]} {
        puts $summary "  [get_full_name $bank]: no path"
        continue
    }
    lassign [path_depth $path] cells logic
    puts $summary [format "  %-36s %9.1f %9.1f %6d %6d  %s" [get_full_name $bank] [get_property $path slack] \
        [get_property $path arrival] $cells $logic [get_full_name [get_property $path startpoint]]]
}
close $summary
