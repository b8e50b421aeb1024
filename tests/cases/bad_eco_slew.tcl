# ----------------------------------------------------------------
# bad_eco_slew.tcl  Slew repair refusing what it cannot fix
# ----------------------------------------------------------------
# With a limit of 30 ps the clock tree's pins and the output ports are
# over it, which the stage must refuse rather than buffer.
set two_corners 1
source flow/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(REPORTS)
set block   [ord::get_db_block]
set ::max_data_transition 30

if {[catch {source flow/eco_slew.tcl} message]} {
    puts "bad_eco_slew: refused as it must: [lindex [split $message \n] 0]"
    if {![string match "*which this stage does not repair*" $message]} {
        puts "bad_eco_slew: refused for another reason"
        exit 1
    }
} else {
    puts "bad_eco_slew: a 30 ps limit passed the stage"
    exit 1
}
