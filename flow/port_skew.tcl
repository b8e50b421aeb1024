# ----------------------------------------------------------------
# port_skew.tcl  Port register spread on the clock tree database
# ----------------------------------------------------------------
# With EXTRACT set, a routed layout is read on its extracted wires
# rather than the tree stage's estimate.
set two_corners 1
source flow/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT) ne ""} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

source flow/report_port_skew.tcl
