# ----------------------------------------------------------------
# power_estimate.tcl  Workload power estimate of a placed stage
# ----------------------------------------------------------------
source flow/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ================================================================
# Workload activity
# ================================================================
# The sign-off's simulation of a routed layout gives each pin's toggle
# rate and duty. Pins keep their RTL names from one synthesis to the
# next, so only hierarchical names are taken over: registers, clock
# gates, macros and ports. A gate's leaf copies are numbered anew in
# every run and take the rates of the gate they copy. The rest of the
# logic gets the timer's propagated activity.
namespace eval ::so {}
set activity [open $::env(ACTIVITY)]
while {[gets $activity line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $activity
set clock_rate [lindex $::so::activity($::env(CLOCK)) 0]

# Rates are transitions per second, and the timer counts per clock period
proc annotate {kind object rate} {
    lassign $rate density duty
    set_power_activity $kind $object -clock $::env(CLOCK) \
        -activity [expr {2.0 * $density / $::clock_rate}] -duty $duty
}

proc known {name} {
    if {[info exists ::so::activity($name)]} {
        return $::so::activity($name)
    }
    regsub {_leaf[0-9]+\.} $name . base
    if {[info exists ::so::activity($base)]} {
        return $::so::activity($base)
    }
    return ""
}

set annotated 0
set gated_macros 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set inst [string range $name 0 [expr {[string last . $name] - 1}]]
    if {[string first . $inst] < 0} continue
    set found [known $name]
    if {$found ne ""} {
        annotate -pins $pin $found
        incr annotated
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)] && $name ni $clock_ports} {
        annotate -input_ports $port $::so::activity($name)
    }
}

# A macro behind its own gate is clocked in the cycles that enable it.
# Its pins and the gate's output take the enable's duty.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_net [[$inst findITerm clk] getNet]
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set gate [$iterm getInst]
        if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
        set enable [known [string map {\\ {} / .} "[$inst getName].ce_in"]]
        if {$enable eq ""} {
            error "power_estimate: no activity for the enable of [$inst getName]"
        }
        set duty [lindex $enable 1]
        set rate [list [expr {$clock_rate * $duty}] [expr {$duty / 2.0}]]
        annotate -pins [get_pins "[$gate getName]/GCLK"] $rate
        annotate -pins [get_pins "[$inst getName]/clk"] $rate
        incr gated_macros
    }
}
puts "power_estimate: $annotated pins annotated, $gated_macros macros behind their own gate"

# ================================================================
# Report
# ================================================================
# Fixed macro power is added per instance, as the sign-off does
set fixed 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::env(MACRO_MW) $master]} {
        set fixed [expr {$fixed + [dict get $::env(MACRO_MW) $master]}]
    }
}
report_power -digits 4
with_output_to_variable text {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "power_estimate: no total in the power report"
}
puts [format "power_estimate: instances %.3f mW, fixed macro power %.3f mW, total %.3f mW" \
          [expr {$total * 1e3}] $fixed [expr {$total * 1e3 + $fixed}]]
