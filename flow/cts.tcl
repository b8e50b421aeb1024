# ----------------------------------------------------------------
# cts.tcl  Clock trunk, branches, leaf trees and timing repair
# ----------------------------------------------------------------
set two_corners 1
source flow/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
# The platform prices clock wires at 51 ohm/um; they are routed on M4
# and above, so they are estimated as M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ================================================================
# Settings
# ================================================================
# Clock buffers are SLVT, which the rest of the flow may not use. Each
# stage of the trunk is 20 to 60 ps at SS, and about 500 um of trunk lie
# between the west pin and any tap, so the faster flavour takes about a
# fifth off the insertion delay for a few hundred cells.
set clock_flavor $::env(CLOCK_FLAVOR)
set tap_count    8
set trunk_cell   BUFx16f_ASAP7_75t_$clock_flavor
set tree_cells   [lmap cell {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f} {string cat $cell _ASAP7_75t_ $clock_flavor}]
set leaf_slew    60
set leaf_skew    20
# Leaf clusters of 16 registers gave five levels below each tap, and 28
# gave four. 40 took no further level out.
set leaf_fanout   28
set leaf_diameter 18
# Clock wires stay on M4 and above, the trunk and branches on M6 and M7
set trunk_layers M6-M7
# ICGx3 gave 72 to 85 ps at SS on 24 registers, too close to the clock
# slew limit at TT; ICGx5 drives the same leaf in about half that
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]

proc micron {value} {
    return [expr {round($value * $::dbu)}]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc sink_x {iterm} {
    return [lindex [$iterm getAvgXY] 1]
}

# ================================================================
# Macros off the clock
# ================================================================
# The tree builder would balance the macros on a tree of their own, well
# ahead of the registers. Their clock pins are taken off here and hung
# on the nearest leaf of the register tree once it stands. A macro behind
# a clock gate of its own keeps it, and the gate's clock pin is hung.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set hung $iterm
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [regexp {^ICG} [[[$other getInst] getMaster] getName]]} {
            set hung [[$other getInst] findITerm CLK]
        }
    }
    lappend macro_pins [list $iterm $hung]
    $hung disconnect
    # The gate stands at the macro's clock pin, strong enough that the
    # repair ahead of the tree leaves its short output net alone
    if {$hung ne $iterm} {
        set gate [$hung getInst]
        lassign [$iterm getAvgXY] found x y
        $gate swapMaster $gate_master
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        $gate setPlacementStatus PLACED
        [$iterm getNet] setSigType CLOCK
        set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
}

# ================================================================
# Trunk and balanced branches of core_clk
# ================================================================
# The clock enters on the west. A root buffer at the port and one
# repeater carry it along the strip to the middle, where a binary tree of
# equal arms splits it into tap_count taps spread evenly along the strip.
set port_net  [[$block findBTerm core_clk] getNet]
set port_box  [[$block findBTerm core_clk] getBBox]
set port_y    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_y   [expr {[$core yMin] + [micron 37.0]}]
set width     [expr {[$core xMax] - [$core xMin]}]
set tap_pitch [expr {$width / $tap_count}]
set master    [[ord::get_db] findMaster $trunk_cell]
set sinks     [clock_sinks $port_net]

proc clock_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::master $name]
    $inst setLocation [expr {$x - [$::master getWidth] / 2}] [expr {$y - $y % [micron 0.27]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_nets $output
    return $output
}

foreach iterm $sinks {
    $iterm disconnect
}
set trunk_nets {}
set net [clock_buffer clock_root [expr {[$core xMin] + [micron 1.0]}] $port_y $port_net]
set net [clock_buffer clock_trunk [expr {[$core xMin] + $width / 4}] $trunk_y $net]
set level [list [list [expr {[$core xMin] + $width / 2}] $net]]
set span [expr {$width / 2}]
set depth 0
while {[llength $level] < $tap_count} {
    set next {}
    foreach node $level {
        lassign $node x net
        set out [clock_buffer clock_branch_${depth}_[llength $next] $x $trunk_y $net]
        lappend next [list [expr {$x - $span / 2}] $out] [list [expr {$x + $span / 2}] $out]
    }
    set level $next
    set span [expr {$span / 2}]
    incr depth
}
set tap_nets {}
foreach node $level {
    lassign $node x net
    lappend tap_nets [clock_buffer clock_tap_[llength $tap_nets] $x $trunk_y $net]
}
set trunk_nets [lrange $trunk_nets 0 end-$tap_count]
# The rule doubles width and spacing. M6 and M7 have no width of 0.064 um
# in their table, so the router draws that rule at least width as taper.
# TRUNK_WIDTH names a width of the table instead (um, with TRUNK_SPACING).
if {[info exists ::env(TRUNK_WIDTH)] && $::env(TRUNK_WIDTH) ne ""} {
    create_ndr -name clock_trunk -width "M6:M7 $::env(TRUNK_WIDTH)" -spacing "M6:M7 $::env(TRUNK_SPACING)"
} else {
    create_ndr -name clock_trunk -width *2 -spacing *2
}
foreach net $trunk_nets {
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
    assign_ndr -ndr clock_trunk -net [$net getName]
}

proc tap_of {x} {
    set k [expr {int(($x - [$::core xMin]) / $::tap_pitch)}]
    return [expr {min($::tap_count - 1, max(0, $k))}]
}

# ================================================================
# Clock gates down at the leaves
# ================================================================
# A gate's registers spread along the strip, and a gated branch built
# behind one gate cannot be balanced against the free ones. Each gate is
# therefore copied, with the same enables, until every copy drives at
# most gate_fanout registers within one bin, so that each copy takes the
# place of a leaf buffer and the tree builder balances it with the rest.
set gate_fanout 24
set gate_bin    [micron 12.0]
set copies 0
set gates {}
foreach iterm $sinks {
    set gate [$iterm getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
    lappend gates $gate
    set out [[$gate findITerm GCLK] getNet]
    set bins {}
    foreach sink [clock_sinks $out] {
        lassign [$sink getAvgXY] found x y
        dict lappend bins "[tap_of $x] [expr {$x / $gate_bin}] [expr {$y / $gate_bin}]" [list $x $sink]
    }
    set groups {}
    dict for {key members} $bins {
        set members [lsort -integer -index 0 $members]
        for {set k 0} {$k < [llength $members]} {incr k $gate_fanout} {
            lappend groups [lmap member [lrange $members $k [expr {$k + $gate_fanout - 1}]] {lindex $member 1}]
        }
    }
    $gate swapMaster $gate_master
    set first 1
    foreach group $groups {
        if {$first} {
            set copy $gate
            set copy_net $out
            set first 0
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_leaf[incr copies]"]
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$out getName]_leaf$copies"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            lappend sinks [$copy findITerm CLK]
            lappend gates $copy
        }
        set xs 0
        set ys 0
        foreach sink $group {
            lassign [$sink getAvgXY] found x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            $sink disconnect
            $sink connect $copy_net
        }
        $copy setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
}
global_connect
puts "cts: [llength $gates] clock gates at the leaves, $copies of them copies"

# Every register and gate goes to the tap of its region
foreach iterm $sinks {
    set x [sink_x $iterm]
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        set gclk [[[$iterm getInst] findITerm GCLK] getNet]
        set x [sink_x [lindex [clock_sinks $gclk] 0]]
    }
    $iterm connect [lindex $tap_nets [tap_of $x]]
}
foreach net $tap_nets {
    puts "cts: [$net getName] drives [llength [clock_sinks $net]] sinks"
}

# ================================================================
# Leaf trees
# ================================================================
# The copied gates' enables now spread along the strip, so they are
# buffered before the tree is timed against them
set repair_slew 105
estimate_parasitics -placement
# Scan enable freed for its buffer tree, as at placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin [expr {100.0 * (1.0 - $repair_slew / double($::max_data_transition))}]
set_case_analysis 0 [get_ports scan_en]

set ring_net [[$block findBTerm ring_clk] getNet]
set leaf_nets [lmap net [concat $tap_nets [list $ring_net]] {$net getName}]

unset_dont_use [get_lib_cells $tree_cells]
clock_tree_synthesis \
    -clk_nets      $leaf_nets \
    -buf_list      $tree_cells \
    -root_buf      $trunk_cell \
    -max_slew      $leaf_slew \
    -max_skew      $leaf_skew \
    -sink_clustering_size         $leaf_fanout \
    -sink_clustering_max_diameter $leaf_diameter \
    -apply_ndr     none
set_dont_use [get_lib_cells $tree_cells]
global_connect

# ================================================================
# Macros on the register tree
# ================================================================
# Each macro's clock pin, or the clock pin of the macro's own gate, hangs
# beside the nearest leaf of the free tree, reached from a tap through
# buffers alone and never behind a register gate
set leaves {}
set pending $tap_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDFH|DFF)} $master]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves [list $net {*}[lrange [$driver getAvgXY] 1 2]]
    }
}
foreach pins $macro_pins {
    lassign $pins iterm hung
    lassign [$iterm getAvgXY] found x y
    set best ""
    set nearest 1e18
    foreach leaf $leaves {
        lassign $leaf net lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    # A leaf buffer of its own, a copy of the nearest leaf's driver on the
    # same parent net, so that the macro's pin load spoils no register's slew
    set leaf_driver ""
    foreach other [$best getITerms] {
        if {[$other isOutputSignal]} {
            set leaf_driver [$other getInst]
        }
    }
    set macro_name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "${macro_name}_clock_buffer"]
    set macro_net [odb::dbNet_create $block "${macro_name}_clock_net"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $macro_net
    $hung connect $macro_net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    if {$hung ne $iterm} {
        unset_dont_touch [get_nets [[$iterm getNet] getName]]
    }
    puts [format "cts: %s clocked beside %s, %.1f um away" $macro_name [$best getName] [expr {$nearest / $dbu}]]
}
global_connect

detailed_placement

# ================================================================
# Constraints on the built tree
# ================================================================
# Port budgets count from the mean arrival at the registers, which the
# SDC finds once the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# ================================================================
# Taps balanced
# ================================================================
# The tree builder balances each tap's tree on its own, and the trees
# differ in depth with the registers of their region. Early taps get
# delay buffers ahead of them until their mean arrival at the slow
# corner comes within half a buffer (17.5 ps) of the latest tap's.
set delay_cell   BUFx4f_ASAP7_75t_L
set balance_step 17.5
set tap_samples 60

proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

set tap_pins {}
foreach net $tap_nets {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set next [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(SDFH|DFF)} $master]} {
                lappend found "[$inst getName]/CLK"
            }
        }
    }
    set step [expr {max(1, [llength $found] / $tap_samples)}]
    lappend tap_pins [lmap k [lsearch -all $found *] {
        if {$k % $step} continue
        get_pins [lindex $found $k]
    }]
}

set delay_count 0
for {set round 0} {$round < 8} {incr round} {
    set means {}
    foreach pins $tap_pins {
        set times [lmap pin $pins {late_arrival $pin}]
        lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    if {$round == 0} {
        set latest [tcl::mathfunc::max {*}$means]
    }
    puts "cts: round $round, tap means [lmap mean $means {format %.1f $mean}] ps"
    set added 0
    for {set k 0} {$k < $tap_count} {incr k} {
        if {$latest - [lindex $means $k] < $balance_step / 2} continue
        set tap [$block findInst clock_tap_$k]
        set input [[$tap findITerm A] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clock_delay_[incr delay_count]]
        set net [odb::dbNet_create $block clock_delay_${delay_count}_out]
        $net setSigType CLOCK
        [$tap findITerm A] disconnect
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        [$tap findITerm A] connect $net
        $buffer setLocation {*}[$tap getLocation]
        $buffer setPlacementStatus PLACED
        incr added
    }
    if {!$added} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $delay_count delay buffers ahead of the taps"

set reports $::env(REPORTS)
report_clock_latency -digits 1 > $reports/cts_latency_before_repair.rpt
report_clock_skew -digits 1 >> $reports/cts_latency_before_repair.rpt

# ================================================================
# Repair
# ================================================================
# Repair aims at 105 ps of transition, as at placement, and hold keeps
# 5 ps more than the SDC asks at the fast corner, so that B0's 10 ps of
# hold uncertainty costs little.
set hold_margin 5
# Scan enable freed for its buffer tree, as at placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin [expr {100.0 * (1.0 - $repair_slew / double($::max_data_transition))}]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ================================================================
# Checks and reports
# ================================================================
source flow/check_macros.tcl
estimate_parasitics -placement
source flow/check_constraints.tcl

report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 >> $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/cts_limits.rpt
set path_stage   "clock tree and repair"
set path_summary [file join [file dirname $reports] worst_paths.txt]
source flow/report_paths.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
