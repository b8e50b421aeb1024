# ----------------------------------------------------------------
# report_port_skew.tcl  Clock spread at port registers, insertion delay
# ----------------------------------------------------------------
# Sourced on a database with a built tree and the SDC read. Port budgets
# count from the mean clock arrival at the registers, so every port
# register must lie within port_window of that mean at each corner, and
# the core clock's mean insertion delay at the slow corner within
# insertion_budget. Every clock pin's slew must stay within
# clock_pin_slew at each corner, so that B0's 110 ps limit needs no
# change to the frozen tree. Writes skew_report and fails on a miss.
source flow/port_registers.tcl

set port_window      30.0
set insertion_budget $::env(INSERTION_BUDGET)
set clock_pin_slew   110.0
set skew_report      $::env(SKEW_REPORT)
set block            [ord::get_db_block]

# Latency of a register's rising clock edge, midway between early and late
proc clock_latency {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return ""
}

set corners {slow fast}
set stream [open $skew_report w]
puts $stream "Clock arrival at the port registers of ymir_hzb"
puts $stream ""
set faults {}

# A clock gate anywhere on the way from the port to the register
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[regexp {^ICG} [[$driver getMaster] getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Port registers, every one ungated
set port_pins {}
set gated {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(scan_|core_clk|ring_clk|core_rst_n|ring_rst_n)} [$bterm getName]]} continue
    foreach inst [port_flops $bterm] {
        dict set port_pins [string map {\\ ""} "[$inst getName]/CLK"] [$bterm getName]
        if {[behind_gate $inst]} {
            lappend gated [$inst getName]
        }
    }
}
if {[llength $gated]} {
    lappend faults "[llength $gated] port registers behind a clock gate, such as [lindex $gated 0]"
}

puts $stream [format "%-9s %-6s %9s %9s %9s %9s %9s %9s %6s" clock corner mean_ps early_ps latest_ps ports \
    below_ps above_ps faults]
foreach clock {core_clk ring_clk} {
    set registers [get_pins -quiet [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} continue
        get_full_name $pin
    }]]
    if {![llength $registers]} {
        error "report_port_skew: no registers on $clock"
    }
    foreach corner $corners {
        set total 0.0
        set count 0
        set earliest 1e9
        set latest -1e9
        set times {}
        foreach pin $registers {
            set pair [clock_latency $pin $corner $clock]
            if {$pair eq ""} continue
            lassign $pair early late
            set middle [expr {($early + $late) / 2.0}]
            dict set times [get_full_name $pin] $middle
            set total [expr {$total + $middle}]
            incr count
            set earliest [expr {min($earliest, $early)}]
            set latest [expr {max($latest, $late)}]
        }
        if {!$count} {
            error "report_port_skew: no clock arrival on $clock at the $corner corner"
        }
        set mean [expr {$total / $count}]
        set below 0.0
        set above 0.0
        set ports 0
        set misses 0
        set worst {}
        dict for {pin port} $port_pins {
            if {![dict exists $times $pin]} continue
            set offset [expr {[dict get $times $pin] - $mean}]
            set below [expr {min($below, $offset)}]
            set above [expr {max($above, $offset)}]
            incr ports
            lappend worst [list [expr {abs($offset)}] $offset $pin $port]
            if {abs($offset) > $port_window} {
                incr misses
            }
        }
        puts $stream [format "%-9s %-6s %9.1f %9.1f %9.1f %9d %9.1f %9.1f %6d" $clock $corner $mean $earliest $latest \
            $ports $below $above $misses]
        if {$misses} {
            lappend faults "$misses port registers of $clock lie over $port_window ps from the mean at the $corner corner"
        }
        if {$clock eq "core_clk" && $corner eq "slow" && $mean > $insertion_budget} {
            lappend faults [format "core_clk mean insertion delay %.1f ps at the slow corner, budget %.0f ps" $mean $insertion_budget]
        }
        dict set spread $clock $corner [lrange [lsort -real -decreasing -index 0 $worst] 0 4]
    }
}

# Worst slew at the clock pins of every register and macro
puts $stream ""
puts $stream [format "%-6s %9s %8s  %s" corner slew_ps pins "worst pin"]
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach corner $corners {
    set worst_slew 0.0
    set worst_pin ""
    set count 0
    foreach pin $clock_pins {
        with_output_to_variable text {report_slews -scene $corner $pin}
        set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] "\n"] end]]
        if {![llength $values]} {
            error "report_port_skew: no slew read at [get_full_name $pin]"
        }
        incr count
        set slew [tcl::mathfunc::max {*}$values]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $stream [format "%-6s %9.1f %8d  %s" $corner $worst_slew $count $worst_pin]
    if {$worst_slew > $clock_pin_slew} {
        lappend faults [format "clock pin slew %.1f ps at %s at the %s corner, limit %.0f ps" $worst_slew $worst_pin $corner $clock_pin_slew]
    }
}

puts $stream ""
puts $stream "Port registers farthest from the mean"
dict for {clock by_corner} $spread {
    dict for {corner worst} $by_corner {
        foreach item $worst {
            lassign $item size offset pin port
            puts $stream [format "  %-9s %-6s %8.1f ps  %-44s %s" $clock $corner $offset $pin $port]
        }
    }
}
puts $stream ""
foreach fault $faults {
    puts $stream "FAULT $fault"
}
close $stream

if {[llength $faults]} {
    foreach fault $faults {
        puts "report_port_skew: $fault"
    }
    error "report_port_skew: [llength $faults] faults, see $skew_report"
}
puts "report_port_skew: every port register within $port_window ps of the mean, mean insertion within $insertion_budget ps, clock pins within $clock_pin_slew ps"
