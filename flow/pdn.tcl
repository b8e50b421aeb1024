# ----------------------------------------------------------------
# pdn.tcl  Power grid of ymir_hzb
# ----------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================
# Core grid
# ================================================================
# M1 and M2 rails on the rows, M5 and M6 straps, M7 straps as the
# block's supply pins. The chip's M8 straps cross every M7 strap, so M7
# carries the current north and south to them, and the straps are wide
# and close because M7 is nearly free of signals here.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# The deck caps M7 at 0.64 um across its direction (M7.W.2), so the copper
# of one wide strap comes as two of 0.544 um
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7  -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 break the V6 cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ================================================================
# Macro grid
# ================================================================
# Every macro stands upright, with its M4 supply pins east to west, so M5
# straps cross them and rise to the core's M6. The grid halo is narrower
# than the keep-out, so the core straps still reach the first rails.
define_pdn_grid -name macros -macro -cells {fakeram7_64x21 fakeram_256x64 fakeram_256x128} -orient {R0 MY MX R180} -voltage_domains CORE -halo 1.0 -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
