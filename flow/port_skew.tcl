# ----------------------------------------------------------------
# port_skew.tcl  Port register spread on the clock tree database
# ----------------------------------------------------------------
set two_corners 1
source flow/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source flow/report_port_skew.tcl
