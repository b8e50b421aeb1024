# ----------------------------------------------------------------
# b1.tcl  B1 cones copied into B0's routed layout
# ----------------------------------------------------------------
set two_corners 1
source flow/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $::env(REPORTS)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
file mkdir $reports

proc fail {message} {
    puts "Error: b1: $message"
    exit 1
}

proc is_fill {master} {
    expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL ENDCAP_WELLTAP} \
          || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# ================================================================
# B0 as it stands
# ================================================================
foreach inst [$block getInsts] {
    set b0([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route
global_route -start_incremental

# ================================================================
# Copied cones
# ================================================================
set added   {}
set moved   {}
set touched [dict create]

proc add_cell {name master original} {
    global block added
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { fail "no master $master for $original" }
    if {[$block findInst $name] ne "NULL"} { fail "cell $name exists already" }
    set inst [odb::dbInst_create $block $cell $name]
    lappend added $inst
    return $inst
}

proc new_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Output net of a register or macro that B0 keeps under its RTL name
proc output_net {name pin} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no cell $name in B0" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "$name/$pin has no net in B0" }
    return [$iterm getNet]
}

# An input port's net, or the output of its port buffer where it has one
proc input_net {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "no port $port" }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [regexp {^input[0-9]+$} [[[lindex $loads 0] getInst] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
    }
    return $net
}

proc connect_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# A register's input leaves its old cone for the new one
set old_nets {}
proc move_input {name pin net} {
    global block old_nets moved touched
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no register $name in B0" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "$name/$pin has no net in B0" }
    lappend old_nets [[$iterm getNet] getName]
    set frozen [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $frozen
    lappend moved $name
    dict set touched [$net getName] 1
}

source $::env(CONES)
puts "b1: [llength $added] cells copied, [llength $moved] register inputs moved"

# ================================================================
# Dead gates
# ================================================================
# A gate of the old cones goes once none of its outputs has a load.
# Registers, macros, clock cells and fill are never taken.
proc has_load {net} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return 1 } }
    expr {[llength [$net getBTerms]] > 0}
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
    set name  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_load $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [is_fill $master] || [$driver isDoNotTouch]} {
            fail "dead net $name is driven by [$driver getName] ([$master getName]), which must stay"
        }
        set live 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal] && [has_load $other]} { set live 1 }
            if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
        }
        if {$live} continue
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        foreach input $inputs {
            dict set touched $input 1
            lappend queue $input
        }
    }
    dict unset touched $name
    odb::dbNet_destroy $net
}
puts "b1: [llength $removed] dead cells removed"

# ================================================================
# Placement of the copied cells
# ================================================================
# Each copied cell starts at the mean place of the cells and ports it
# connects to, repeated so that cells deep in a cone settle between
# their neighbours. Unchanged cells are locked while they legalize.
proc pin_places {inst} {
    global place
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {[info exists place($name)]} {
                lappend points $place($name)
            } elseif {[$neighbour isPlaced]} {
                lappend points [$neighbour getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    return $points
}

for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set points [pin_places $inst]
        if {![llength $points]} continue
        set x 0.0; set y 0.0
        foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        set place([$inst getName]) [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
}

foreach inst $added {
    if {![info exists place([$inst getName])]} { fail "copied cell [$inst getName] has no placed neighbour" }
    lassign $place([$inst getName]) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Fill comes out only beside each copied cell's start place, two widths
# to the left and three to the right in its row and the rows above and
# below, and returns after legalization
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fills [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend fills $y [list $x [expr {$x + [$master getWidth]}] $inst]
}
set fill_removed 0
foreach inst $added {
    lassign $place([$inst getName]) x y
    set width [[$inst getMaster] getWidth]
    foreach row_y [dict keys $fills] {
        if {abs($row_y - $y) > 1.5 * $row_height} continue
        set kept {}
        foreach item [dict get $fills $row_y] {
            lassign $item x0 x1 fill
            if {$x1 > $x - 2 * $width && $x0 < $x + 3 * $width} {
                odb::dbInst_destroy $fill
                incr fill_removed
            } else {
                lappend kept $item
            }
        }
        dict set fills $row_y $kept
    }
}
puts "b1: $fill_removed fill and decap cells taken out beside the copied cells"

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set max_move_um 20
detailed_placement -max_displacement $max_move_um
foreach inst $held { $inst setPlacementStatus PLACED }

set far 0
foreach inst $added {
    lassign $place([$inst getName]) x0 y0
    lassign [$inst getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $max_move_um * $dbu} { incr far }
}
if {$far} { fail "$far copied cells legalized more than $max_move_um um away" }

set fillers {}
foreach flavor [list R L $::env(CLOCK_FLAVOR)] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ================================================================
# Routing of the changed nets
# ================================================================
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "b1: $rerouted nets to route"
global_route -end_incremental

detailed_route \
    -output_drc        $reports/b1_route_drc.rpt \
    -droute_time_limit 3600 \
    -verbose           1

detailed_route -check_only -output_drc $reports/b1_drc.rpt
if {[file exists $reports/b1_drc.rpt] && [file size $reports/b1_drc.rpt] > 0} {
    fail "the router's check found markers (see b1_drc.rpt)"
}
puts "b1: router check clean"

source flow/check_macros.tcl
write_db $::env(OUT_DB)

# ================================================================
# Report
# ================================================================
set out [open $reports/cones.rpt w]
puts $out "B1 cones on B0's final layout"
puts $out ""
puts $out [format "%-34s %8d" "cells copied"                 [llength $added]]
puts $out [format "%-34s %8d" "register inputs moved"        [llength $moved]]
puts $out [format "%-34s %8d" "dead cells removed"           [llength $removed]]
puts $out [format "%-34s %8d" "fill and decap taken out"     $fill_removed]
puts $out [format "%-34s %8d" "nets routed again"            $rerouted]
puts $out ""
puts $out "Registers moved to new cones"
foreach name $moved { puts $out "  $name" }
puts $out ""
puts $out "Removed cells"
foreach name [lsort $removed] { puts $out "  $name" }
close $out
puts "b1: cones placed and routed"
