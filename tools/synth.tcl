# ----------------------------------------------------------------
# synth.tcl  Synthesis of ymir_hzb at the slow corner
# ----------------------------------------------------------------
# Settings come from the environment that tools.mk exports.

set_thread_count $::env(THREADS)

# ================================================================
# Libraries
# ================================================================
# Standard cells first, since the first library sets the units (ps, fF)
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Scan swaps every flop for its SDFH twin after the floorplan, so only
# rising-edge flops with one are mapped. Latches, set and clear flops,
# scan flops and clock gates are never inferred.
set_dont_use $::env(DONT_USE)

# ================================================================
# Design
# ================================================================
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)

# Registers pair by name with the RTL for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each constant output gets its own tie cell, which scan stitching replaces
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

read_sdc -read_dir /opt/signoff $::env(SDC)

# ================================================================
# Build
# ================================================================
synthesize -stages $::env(STAGES)

report_results
report_cell_usage > $::env(REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $::env(REPORTS)/synth_timing.rpt
write_register_record $::env(REPORTS)/synth_registers.tsv
write_netlist $::env(NETLIST)
