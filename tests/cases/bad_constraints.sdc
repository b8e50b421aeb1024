# ----------------------------------------------------------------
# bad_constraints.sdc  Constraints that name a missing port
# ----------------------------------------------------------------
source constraints/func.sdc

set_input_delay -clock core_clk 100 [get_ports axi_rdat]
set_false_path -from [get_ports rop_cmd_desk*]
