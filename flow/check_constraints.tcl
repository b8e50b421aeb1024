# ----------------------------------------------------------------
# check_constraints.tcl  Unconstrained endpoints and clocks
# ----------------------------------------------------------------
set listing $::env(REPORTS)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $listing

# Ports that a full false path starts from, as the SDC was read
set written $::env(REPORTS)/constraints_read.sdc
write_sdc $written
set stream [open $written]
set text [read $stream]
close $stream
set excluded_inputs {}
foreach {match body} [regexp -all -inline {set_false_path\\\s*\n\s*-from ((?:[^\n]*\\\n)*[^\n]*)} $text] {
    foreach {all port} [regexp -all -inline {get_ports \{([^\}]+)\}} $body] {
        lappend excluded_inputs $port
    }
}

# An endpoint counts as constrained where a set_max_delay times its path
# (an asynchronous input), where every path to it starts at a port that
# a false path excludes (scan inputs in functional mode), or where it is
# an input that drives nothing once repair has swept its dead logic
proc accounted {name} {
    set objects [get_pins -quiet $name]
    if {![llength $objects]} {
        set objects [get_ports -quiet $name]
        # An input that nothing reads ends its own path
        if {[llength $objects] && [get_property $objects direction] eq "input"
            && ![llength [get_fanout -from $objects -endpoints_only]]} {
            return unread
        }
    }
    if {![llength $objects]} {
        return ""
    }
    set paths [find_timing_paths -to $objects -path_delay max]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] ne "INF"} {
        return bounded
    }
    set starts [get_fanin -to $objects -startpoints_only]
    if {![llength $starts]} {
        return ""
    }
    foreach start $starts {
        if {[get_full_name $start] ni $::excluded_inputs} {
            return ""
        }
    }
    return excluded
}

set findings {}
set counts {bounded 0 excluded 0 unread 0}
set stream [open $listing]
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} continue
    if {[regexp {^\S+$} $line]} {
        set kind [accounted $line]
        if {$kind ne ""} {
            dict incr counts $kind
            continue
        }
    }
    lappend findings $line
}
close $stream

if {[llength $findings]} {
    foreach line [lrange $findings 0 29] {
        puts "check_constraints: $line"
    }
    error "check_constraints: [llength $findings] unconstrained endpoints or clock faults, see $listing"
}
puts "check_constraints: every endpoint constrained; [dict get $counts bounded] by set_max_delay alone,\
      [dict get $counts excluded] behind excluded scan inputs, [dict get $counts unread] unread inputs"
