# ----------------------------------------------------------------
# bad_b0_constraints.sdc  Constraints the B0 generator must refuse
# ----------------------------------------------------------------
create_clock -name core_clk -period 888.8 [get_ports core_clk]

# Bare uncertainty: rewriting it would change setup too
set_clock_uncertainty 5 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

set max_data_transition 150
set_max_transition $max_data_transition [current_design]
set_max_transition 150 [current_design]
