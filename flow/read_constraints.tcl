# ----------------------------------------------------------------
# read_constraints.tcl  Constraints read on a saved database
# ----------------------------------------------------------------
source flow/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
