# ----------------------------------------------------------------
# d1_route.tcl  Routing of D1's nets among held wires
# ----------------------------------------------------------------
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)

set reports $::env(REPORTS)

# ================================================================
# Global route
# ================================================================
# Every net but D1's is special here, so only D1's nets are routed, and
# they are kept to M2 to M4, so that the new masks end at M4.
set_routing_layers -signal M2-M4
global_route -congestion_report_file $reports/d1_congestion.rpt -allow_congestion -verbose

# ================================================================
# Detailed route
# ================================================================
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M4 \
    -output_drc           $reports/d1_route_drc.rpt \
    -droute_time_limit    1800 \
    -verbose              1

write_def $::env(OUT_DEF)
puts "d1_route: routed"
