# ----------------------------------------------------------------
# handoff_views.tcl  Timing, parasitic and abstract views for hand-off
# ----------------------------------------------------------------
# CELL_LIBS names the corner's cell libraries. Each output is written
# only where its variable is set, so that make runs one corner a session.
proc wanted {name} { expr {[info exists ::env($name)] && $::env($name) ne ""} }

source flow/libraries.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# ================================================================
# Parasitics
# ================================================================
# The kit has one set of RC rules, with a single model, so the SPEF of
# every corner comes from that model. The corners differ in their cells.
if {[wanted OUT_SPEF]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(OUT_SPEF)
    read_spef $::env(OUT_SPEF)
} elseif {[wanted IN_SPEF]} {
    read_spef $::env(IN_SPEF)
}

# Read after the parasitics, so that the port budgets count from the
# clock arrival with wires
if {[wanted SDC]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
}

# ================================================================
# Timing
# ================================================================
if {[wanted OUT_LIB]} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name $::env(LIB_NAME) -cell_name $::env(TOP) $::env(OUT_LIB)
}

if {[wanted OUT_SDC]} {
    write_sdc -digits 4 $::env(OUT_SDC)
}

# ================================================================
# Abstract and power netlist
# ================================================================
if {[wanted OUT_LEF]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

# Taps and decap stay in, because they join the supplies
if {[wanted OUT_PG_NETLIST]} {
    write_verilog -include_pwr_gnd -remove_cells [list FILLER*] $::env(OUT_PG_NETLIST)
}
puts "handoff_views: done"
