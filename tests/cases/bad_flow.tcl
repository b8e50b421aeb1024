# ----------------------------------------------------------------
# bad_flow.tcl  Flow checks on a damaged placed design
# ----------------------------------------------------------------
# Each case damages the placed design and must make its check fail.
source flow/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set missed {}

proc expect_failure {case script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "bad_flow: $case fails as it must: [lindex [split $message \n] 0]"
    } else {
        lappend ::missed $case
        puts "bad_flow: $case passed the check"
    }
}

# ================================================================
# Unconstrained endpoint
# ================================================================
unset_output_delay -clock core_clk [get_ports axi_awvalid]
expect_failure "an output without delay" {source flow/check_constraints.tcl}
read_sdc $::env(SDC)

# ================================================================
# Unconnected supply
# ================================================================
set victim [lindex [$block getInsts] 100]
set supply [$victim findITerm VDD]
set net [$supply getNet]
$supply disconnect
expect_failure "a cell off VDD" {source flow/check_macros.tcl}
$supply connect $net

# ================================================================
# Illegal macros
# ================================================================
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set fixed_macro [lindex $macros 0]
set moved_macro [lindex $macros 1]
set moved_origin [$moved_macro getOrigin]
$moved_macro setPlacementStatus PLACED
$moved_macro setOrigin {*}[$fixed_macro getOrigin]
$moved_macro setPlacementStatus FIRM
expect_failure "overlapping macros" {source flow/check_macros.tcl}
$moved_macro setPlacementStatus PLACED
$moved_macro setOrigin [expr {[lindex $moved_origin 0] + 1}] [expr {[lindex $moved_origin 1] + 1}]
$moved_macro setPlacementStatus FIRM
expect_failure "a macro with pins off the tracks" {source flow/check_macros.tcl}

if {[llength $missed]} {
    error "bad_flow: checks passed a damaged design: $missed"
}
puts "bad_flow: every check failed on its damaged design"
