# ----------------------------------------------------------------
# clock_split.tcl  Core clock arrival at each stage of the trunk
# ----------------------------------------------------------------
# A probe, not a check: prints the late arrival of core_clk at the input
# and output of each trunk buffer (root, trunk, branches, taps) and the
# mean at the registers, at the slow corner alone. With SPEF set it reads
# that extraction; without it, it prices the wires as the tree stage does.
# Comparing the two runs shows where the routed tree gains its delay.
source flow/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set source "extraction $::env(SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimate"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return $late
}

proc trunk_arrival {pin} {
    set late [late_arrival $pin]
    if {$late eq ""} { error "clock_split.tcl: no core_clk arrival at $pin" }
    return $late
}

set stream [open $::env(SPLIT_REPORT) w]
puts $stream "core_clk arrival at SS (late, ps) on [file tail $::env(IN_DB)], $source"
set stages 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clock_(root|trunk|branch_\d+_\d+|tap_\d+)$} $name]} continue
    puts $stream [format "%-20s x %6.1f um  in %7.1f  out %7.1f" $name \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [trunk_arrival $name/A] [trunk_arrival $name/Y]]
    incr stages
}
if {$stages == 0} { error "clock_split.tcl: no trunk buffer found" }
# Registers of the core clock; the ring clock's have no core_clk arrival
set sum 0.0
set count 0
set other 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set late [late_arrival "[$inst getName]/CLK"]
    if {$late eq ""} {
        incr other
        continue
    }
    set sum [expr {$sum + $late}]
    incr count
}
if {$count == 0} { error "clock_split.tcl: no register of core_clk" }
puts $stream [format "registers %d (%d on another clock), mean arrival %.1f" $count $other [expr {$sum / $count}]]
close $stream
