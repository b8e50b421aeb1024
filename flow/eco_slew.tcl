# ----------------------------------------------------------------
# eco_slew.tcl  Buffers for slow data pins on the routed layout
# ----------------------------------------------------------------
# The repairs ahead of routing aim at 105 ps on estimated wires. Where
# the extracted wires bring a data pin within eco_margin of the SDC's
# limit, its driver gets a buffer beside it that drives the old loads,
# and only the nets that change are routed again. A layout without such
# a pin is left exactly as it was.
set eco_margin 5
set eco_buffer BUFx4f_ASAP7_75t_R
set eco_rules  $::env(PLATFORM_DIR)/rcx_patterns.rules
set eco_bound  [expr {$::max_data_transition - $eco_margin}]

extract_parasitics -ext_model_file $eco_rules -for_timing
set_max_transition $eco_bound [current_design]
set eco_report $reports/eco_slew.rpt
report_check_types -max_slew -violators -digits 2 > $eco_report
set_max_transition $::max_data_transition [current_design]

# Nets of the slow pins, each once
set eco_nets [dict create]
set handle [open $eco_report]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
        set slash [string last / $pin]
        if {$slash < 0} {
            error "eco_slew: port $pin at $slew ps, which this stage does not repair"
        }
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"
            || [set db_net [$iterm getNet]] eq "NULL"} {
            error "eco_slew: no net found for the slow pin $pin"
        }
        set name [$db_net getName]
        if {[$db_net getSigType] eq "CLOCK"} {
            error "eco_slew: clock pin $pin at $slew ps, which this stage does not repair"
        }
        dict set eco_nets $name $db_net
    } elseif {[regexp {VIOLATED} $line]} {
        close $handle
        error "eco_slew: unparsed row '$line'"
    }
}
close $handle
puts "eco_slew: [dict size $eco_nets] nets over $eco_bound ps on the extracted wires"

if {[dict size $eco_nets]} {
    # Edits are timed on estimates, and the router's work is extracted after
    estimate_parasitics -placement
    global_route
    global_route -start_incremental

    set master [[ord::get_db] findMaster $eco_buffer]
    set added {}
    set count 0
    dict for {name net} $eco_nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} {
            error "eco_slew: net $name has no driving cell or reaches a port"
        }
        set buffer [odb::dbInst_create $block $master eco_slew_[incr count]]
        set out [odb::dbNet_create $block eco_slew_${count}_net]
        foreach load $loads {
            $load disconnect
            $load connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        lassign [$driver getAvgXY] found x y
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        puts "eco_slew: $name buffered by [$buffer getName] for [llength $loads] loads"
    }
    global_connect

    # Only the new buffers move to legal sites
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement 10
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose

    foreach buffer $added {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc        $reports/eco_route_drc.rpt \
        -droute_time_limit 3600 \
        -verbose           1

    # The repaired pins are judged on the new wires
    extract_parasitics -ext_model_file $eco_rules -for_timing
    report_check_types -max_slew -violators -digits 2 > $reports/eco_slew_after.rpt
    puts "eco_slew: [llength $added] buffers added and routed"
}
