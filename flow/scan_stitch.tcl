# ----------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------
# Chains 0 to 6 hold the core_clk flops and chain 7 the ring_clk flops.
# Each chain runs from its scan_in pin on the west to its scan_out pin on
# the east, through one horizontal band of its flops.
set core_chains         7
set ring_chain          7
set asynchronous_inputs {core_rst_n ring_rst_n}
set column_width        2.0
set scan_in_delay       8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port of a flop, back through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Source of a flop's data, back through buffers and inverters
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            return [list inst $source]
        }
        set net [[$source findITerm A] getNet]
    }
    return {none {}}
}

# ================================================================
# Flops by clock
# ================================================================
set flops {core_clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set clock [clock_port $inst]
    if {![dict exists $flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked by '$clock'"
    }
    dict lappend flops $clock $inst
}

# A synchronizer's first stage takes an asynchronous input or a flop of
# the other clock. No chain may end on one.
proc first_stage {inst clock} {
    lassign [data_source $inst] kind source
    if {$kind eq "port"} {
        return [expr {$source in $::asynchronous_inputs}]
    }
    if {$kind eq "inst" && [regexp {^SDFH} [[$source getMaster] getName]]} {
        return [expr {[clock_port $source] ne $clock}]
    }
    return 0
}

# ================================================================
# Chain order
# ================================================================
# Flops sorted into columns from west to east, alternately up and down
proc snake {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / ($::column_width * $::dbu))}]
        set up [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $up $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Equal bands from south to north, one chain each
proc bands {insts count} {
    set keyed [lmap inst $insts {list [lindex [$inst getLocation] 1] $inst}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    set result {}
    for {set k 0} {$k < $count} {incr k} {
        lappend result [lrange $sorted [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    }
    return $result
}

set chains {}
set clocks {}
foreach band [bands [dict get $flops core_clk] $core_chains] {
    lappend chains [snake $band]
    lappend clocks core_clk
}
lappend chains [snake [dict get $flops ring_clk]]
lappend clocks ring_clk

# ================================================================
# Stitch
# ================================================================
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(REPORTS)/scan_chains.rpt w]

for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set clock [lindex $clocks $k]

    # Move the last flop that is no first stage to the end of the chain
    if {[first_stage [lindex $chain end] $clock]} {
        for {set j [expr {[llength $chain] - 2}]} {$j >= 0} {incr j -1} {
            if {![first_stage [lindex $chain $j] $clock]} break
        }
        if {$j < 0} {
            error "scan_stitch: chain $k holds only first stages"
        }
        set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
    }

    set input [$block findBTerm "scan_in\[$k\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $input connect $net
    }
    # The tester's scan input may change right at the mean clock arrival,
    # so a chain of buffers ahead of the first flop gives the shift hold
    # check its margin at every corner
    lassign [[lindex $chain 0] getLocation] x y
    for {set j 0} {$j < $scan_in_delay} {incr j} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_delay_${k}_$j"]
        set delayed [odb::dbNet_create $block "scan_in_delay_${k}_${j}_out"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        set net $delayed
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The output was tied low until now: drive it from the chain's end
    set output [$block findBTerm "scan_out\[$k\]"]
    set port_net [$output getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report [format "chain %d %-8s %5d flops  %s .. %s" $k $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
global_connect
puts "scan_stitch: [llength $chains] chains stitched"
