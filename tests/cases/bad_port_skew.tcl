# ----------------------------------------------------------------
# bad_port_skew.tcl  Port skew report on a delayed port register
# ----------------------------------------------------------------
# Four buffers ahead of one write-data register's clock pin put it about
# 80 ps after the mean, which the report must refuse.
set two_corners 1
source flow/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set block  [ord::get_db_block]
set victim [$block findInst {u_axi.axi_wdata[100]$_DFFE_PP_}]
set pin    [$victim findITerm CLK]
set net    [$pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set k 0} {$k < 4} {incr k} {
    set buffer [odb::dbInst_create $block $master bad_skew_$k]
    set next   [odb::dbNet_create $block bad_skew_net_$k]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation {*}[$victim getLocation]
    $buffer setPlacementStatus PLACED
    set net $next
}
$pin disconnect
$pin connect $net
global_connect
estimate_parasitics -placement

if {![catch {source flow/report_port_skew.tcl} message]} {
    error "bad_port_skew: the report passed a port register 80 ps late"
}
if {![regexp {port registers of core_clk lie over} [read [open $::env(SKEW_REPORT)]]]} {
    error "bad_port_skew: the report failed for another reason: $message"
}
puts "bad_port_skew: the report refused the late port register as it must"
