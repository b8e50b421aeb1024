# ----------------------------------------------------------------
# b0.tcl  B0 ECO on A0's routed and filled layout
# ----------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set rules    $platform/rcx_patterns.rules
set reports  $::env(REPORTS)
set work     $::env(WORK)
file mkdir $reports $work

# The stepping that runs the stage and the layout it starts from; B1
# runs it as its repair on the layout with its new cones
set stepping [expr {[info exists ::env(STEPPING)] ? $::env(STEPPING) : "B0"}]
set start    [expr {[info exists ::env(START)] ? $::env(START) : "A0"}]
# Cells that a later stepping adds carry its name, so that they differ
# from the cells that B0 added to the layout it starts from
set tag [expr {$stepping eq "B0" ? "" : "[string tolower $stepping]_"}]
# Cells that the fixes may resize or move; B1 keeps every cell of B0's
# layout in its place and size, so only its own copied cells qualify there
set movable [expr {[info exists ::env(MOVABLE)] ? $::env(MOVABLE) : "*"}]

# Limits of B0, and the targets that the fixes aim at
set slew_limit    110.0
# The sign-off's own timer read 117 ps on a net that this stage timed
# under 100 ps (run 8), about 10% more, so the fixes aim 20 ps under the
# limit
set slew_target   90.0
set hold_margin   2.0
set change_budget [expr {[info exists ::env(CHANGE_BUDGET)] ? $::env(CHANGE_BUDGET) : 0.04}]
set hold_budget   0.08
set max_move_um   10
set max_rounds    3
set hold_cell     BUFx2_ASAP7_75t_R
set slew_buffer   BUFx4_ASAP7_75t_R

# Every mode has three scenes, and each command here names its scenes
suppress_message STA 1556

proc fail {message} {
    puts "Error: b0: $message"
    exit 1
}

# ================================================================
# Libraries, layout and modes
# ================================================================
# The corners' libraries hold the same cells, and each scene below names
# its own, so the note on cells read twice is left out
suppress_message STA 9719
set corners {SS TT FF}
set libs(SS) [concat $::env(CELL_LIBS)         $::env(MACRO_LIBS)]
set libs(TT) [concat $::env(TYPICAL_CELL_LIBS) $::env(MACRO_LIBS)]
set libs(FF) [concat $::env(FAST_CELL_LIBS)    $::env(MACRO_LIBS)]
foreach corner $corners {
    foreach lib $libs($corner) { read_liberty $lib }
}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# SLVT stays barred for every new or resized cell
set_dont_use [concat $::env(DONT_USE) *_ASAP7_75t_SL]

# Scenes first, so that the ports' budgets of the constraints are
# counted from clock arrivals on the extracted wires
set scenes {}
foreach mode {func shift} {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libs($corner)
        lappend scenes ${mode}_$corner
    }
}

proc extract {name} {
    global rules work
    extract_parasitics -ext_model_file $rules
    write_spef $work/$name.spef
    read_spef $work/$name.spef
}
extract a0

set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    read_sdc $::env(SDC_[string toupper $mode])
}

# The hold uncertainty that the reports name, as the func constraints set it
set handle [open $::env(SDC_FUNC)]
set sdc_text [read $handle]
close $handle
if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> hold_uncertainty]} {
    fail "no hold uncertainty in $::env(SDC_FUNC)"
}

# The fixes aim under the limit, on both modes
proc limit_slew {value} {
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $value [current_design]
    }
}

# Nets that lost their wires to a fix are timed from placement, the
# others keep A0's extracted parasitics
proc refresh_parasitics {} {
    global work
    estimate_parasitics -placement
    set listing [open $work/rewired.txt w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL"} { puts $listing [$net getName] }
    }
    close $listing
    puts [exec python3 eco/spef_without.py $work/a0.spef $work/rewired.txt $work/kept.spef]
    read_spef $work/kept.spef
}

# ================================================================
# A0 as it stands
# ================================================================
proc is_fill {master} {
    expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL ENDCAP_WELLTAP} \
          || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

set a0_cells 0
set a0_area  0.0
set a0_hold_area 0.0
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set a0([$inst getName]) [list [$master getName] $x $y]
    if {[$master isBlock]} {
        lappend registers $inst
        continue
    }
    if {[is_fill $master]} continue
    incr a0_cells
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set a0_area [expr {$a0_area + $area}]
    if {[string match hold* [$inst getName]]} { set a0_hold_area [expr {$a0_hold_area + $area}] }
    if {[$master isSequential]} { lappend registers $inst }
}

# Clock tree: from each clock port through buffers, inverters and gates to the registers
set clock_nets  {}
set clock_cells {}
foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "no clock port $port" }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
            dict set clock_cells [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
}

# Registers, latches, macros and the clock tree stay as they are
foreach inst $registers { set_dont_touch [$inst getName] }
foreach name [dict keys $clock_cells] { set_dont_touch $name }
foreach name [dict keys $clock_nets]  { set_dont_touch $name }
puts "b0: [llength $registers] registers and macros, [dict size $clock_cells] clock cells, [dict size $clock_nets] clock nets held"

# ================================================================
# Timing at B0 limits
# ================================================================
# Pins over a slew bound in one scene, as {pin slew}
proc slow_pins {scene bound} {
    global work
    set file $work/slew_$scene.rpt
    report_check_types -max_slew -violators -scenes $scene -digits 2 > $file
    set found {}
    foreach line [split [read [set handle [open $file]]] \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]} {
            if {$slew > $bound} { lappend found [list $pin $slew] }
        } elseif {[regexp {\((VIOLATED|MET)\)} $line]} {
            close $handle
            fail "slew report of $scene: unparsed row '$line'"
        }
    }
    close $handle
    return $found
}

# Endpoints under a hold slack in one scene
proc hold_ends {scene bound} {
    global work
    set file $work/hold_$scene.rpt
    report_checks -path_delay min -scenes $scene -slack_max $bound -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 2 > $file
    # A row is the pin, its cell in brackets, required, actual and slack;
    # a row that names a slack verdict but does not parse stops the stage
    set found {}
    foreach line [split [read [set handle [open $file]]] \n] {
        if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} {
            lappend found [list $pin $slack]
        } elseif {[regexp {\((VIOLATED|MET)\)} $line]} {
            close $handle
            fail "hold report of $scene: unparsed row '$line'"
        }
    }
    close $handle
    return $found
}

proc worst {side scene} {
    set value [sta::worst_slack -$side -scene $scene]
    if {$value > 1e20} { return inf }
    format %.2f $value
}

# Net of a pin, its driver and the driver's kind
proc pin_net {pin} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst term]} {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL"} { return [$iterm getNet] }
    }
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL"} { return [$bterm getNet] }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return [list none NULL]
}

proc driver_kind {net} {
    lassign [net_driver $net] type term
    if {$type ne "inst"} { return port }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return register }
    set name [$inst getName]
    if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffer }
    if {[regexp {^(rebuffer|split|buffer|wire|max_cap|max_length|hold|eco_)} $name]} { return repair_buffer }
    return gate
}

proc net_cause {net} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $dbu}]
    if {$loads > 8} { return fanout }
    if {$length > 40} { return wire }
    return weak_driver
}

# Every scene, at the limits (census) or at the fix targets
proc survey {bound_slew bound_hold} {
    global scenes
    set result [dict create]
    foreach scene $scenes {
        dict set result $scene slew [slow_pins $scene $bound_slew]
        dict set result $scene hold [hold_ends $scene $bound_hold]
        dict set result $scene setup [worst max $scene]
        dict set result $scene holdws [worst min $scene]
    }
    return $result
}

# ================================================================
# Census of the misses
# ================================================================
set census [survey $slew_limit 0]
set out [open $reports/census.rpt w]
puts $out "$stepping census of $start's layout at $slew_limit ps and $hold_uncertainty ps of hold uncertainty"
puts $out ""
puts $out [format "%-10s %10s %10s %12s %12s" scene setup_ps hold_ps hold_ends slow_pins]
set slow_nets [dict create]
set hold_pins [dict create]
set clock_pins {}
foreach scene $scenes {
    set slow [dict get $census $scene slew]
    set ends [dict get $census $scene hold]
    puts $out [format "%-10s %10s %10s %12d %12d" $scene [dict get $census $scene setup] \
        [dict get $census $scene holdws] [llength $ends] [llength $slow]]
    foreach end $ends { dict set hold_pins [lindex $end 0] 1 }
    foreach item $slow {
        lassign $item pin slew
        set net [pin_net $pin]
        if {$net eq "NULL"} { fail "slow pin $pin has no net" }
        if {[dict exists $clock_nets [$net getName]]} {
            lappend clock_pins "$scene $pin $slew"
            continue
        }
        set name [$net getName]
        if {![dict exists $slow_nets $name] || [dict get $slow_nets $name] < $slew} {
            dict set slow_nets $name $slew
        }
    }
}

puts $out ""
puts $out "Slow data nets by driver and cause (worst slew over all scenes)"
set classes [dict create]
foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    dict incr classes "[driver_kind $net] [net_cause $net]"
}
foreach key [lsort [dict keys $classes]] {
    puts $out [format "  %-28s %6d" $key [dict get $classes $key]]
}
foreach name [lsort [dict keys $slow_nets]] {
    set net [$block findNet $name]
    puts $out [format "  %-50s %8.2f ps  %s %s" $name [dict get $slow_nets $name] [driver_kind $net] [net_cause $net]]
}
puts $out ""
puts $out "Clock pins over $slew_limit ps: [llength $clock_pins]"
foreach line $clock_pins { puts $out "  $line" }
puts $out ""
puts $out "Worst hold paths"
close $out
foreach scene $scenes {
    if {[llength [dict get $census $scene hold]]} {
        report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {slew cap} -digits 2 >> $reports/census.rpt
    }
}
foreach scene $scenes {
    report_check_types -max_slew -violators -scenes $scene -digits 2 >> $reports/census.rpt
}

if {[llength $clock_pins]} {
    fail "[llength $clock_pins] clock pins over $slew_limit ps, and the clock tree is frozen (see census.rpt)"
}

# ================================================================
# Gate on the budgets
# ================================================================
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_cell_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]
set estimate_changes [expr {[dict size $slow_nets] + [dict size $hold_pins]}]
set estimate_hold    [expr {($a0_hold_area + [dict size $hold_pins] * $hold_cell_area) / $a0_area}]
set out [open $reports/census.rpt a]
puts $out ""
puts $out [format "Gate: %d changes estimated against %d (%.1f%% of %d cells); hold area %.2f%% against %.0f%%" \
    $estimate_changes [expr {int($change_budget * $a0_cells)}] [expr {100.0 * $change_budget}] $a0_cells \
    [expr {100.0 * $estimate_hold}] [expr {100.0 * $hold_budget}]]
close $out
if {$estimate_changes > $change_budget * $a0_cells} {
    fail "$estimate_changes changes estimated, over [expr {100.0 * $change_budget}]% of $a0_cells cells"
}
if {$estimate_hold >= $hold_budget} {
    fail [format "hold buffers estimated at %.2f%% of the cell area" [expr {100.0 * $estimate_hold}]]
}
puts "b0: gate passed, $estimate_changes changes estimated"

# ================================================================
# Fixes
# ================================================================
global_route
global_route -start_incremental

proc barred {name} {
    foreach pattern [concat $::env(DONT_USE) *_ASAP7_75t_SL] {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Next drive of the same cell and flavour, or nothing
proc bigger {master} {
    if {![regexp {^(.*x)([0-9p]+)(f?)(_ASAP7_75t_[RL])$} $master -> stem drive fast flavor]} { return "" }
    set now [string map {p .} $drive]
    set best ""
    set best_drive 1e9
    foreach cell [get_lib_cells -quiet *$stem*$flavor] {
        set name [get_property $cell name]
        if {![regexp "^[string map {. \\.} $stem](\[0-9p\]+)f?$flavor\$" $name -> other]} continue
        if {[barred $name]} continue
        set size [string map {p .} $other]
        if {$size > $now && $size < $best_drive} { set best $name; set best_drive $size }
    }
    return $best
}

# Fill and decap beside a cell, chained from its edges, as free room
proc build_room {} {
    global room
    set room [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(FILLER|DECAP)} [$master getName]]} continue
        lassign [$inst getLocation] x y
        dict set room $y $x [expr {$x + [$master getWidth]}]
    }
}

proc has_room {inst master_name} {
    global room
    set box [$inst getBBox]
    set extra [expr {[[[ord::get_db] findMaster $master_name] getWidth] - ([$box xMax] - [$box xMin])}]
    set y [$box yMin]
    if {$extra <= 0} { return 1 }
    if {![dict exists $room $y]} { return 0 }
    set row [dict get $room $y]
    set free 0
    set edge [$box xMax]
    while {[dict exists $row $edge] && $free < $extra} {
        set next [dict get $row $edge]
        incr free [expr {$next - $edge}]
        set edge $next
    }
    set edge [$box xMin]
    set ends [dict create]
    dict for {x0 x1} $row { dict set ends $x1 $x0 }
    while {[dict exists $ends $edge] && $free < $extra} {
        set next [dict get $ends $edge]
        incr free [expr {$edge - $next}]
        set edge $next
    }
    expr {$free >= $extra}
}

# Nearest stretch of fill wide enough for a cell, taken from the runs
# of abutting fill in each row; the stretch is then spoken for
proc free_site {x y master_name} {
    global room runs
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    set xt [expr {round($x * $dbu)}]
    set yt [expr {round($y * $dbu)}]
    if {![info exists runs]} {
        set runs [dict create]
        dict for {row_y row} $room {
            set list {}
            foreach x0 [lsort -integer [dict keys $row]] {
                set x1 [dict get $row $x0]
                if {[llength $list] && [lindex $list end 1] == $x0} {
                    lset list end 1 $x1
                } else {
                    lappend list [list $x0 $x1]
                }
            }
            dict set runs $row_y $list
        }
    }
    set best ""
    set best_cost 1e18
    dict for {row_y list} $runs {
        set dy [expr {abs($row_y - $yt)}]
        if {$dy >= $best_cost} continue
        set index 0
        foreach run $list {
            lassign $run x0 x1
            if {$x1 - $x0 >= $width} {
                set at [expr {min(max($xt, $x0), $x1 - $width)}]
                set cost [expr {$dy + abs($at - $xt)}]
                if {$cost < $best_cost} { set best_cost $cost; set best [list $row_y $index $at] }
            }
            incr index
        }
    }
    if {$best eq ""} { fail "no free site for a $master_name near $x $y" }
    lassign $best row_y index at
    set list [dict get $runs $row_y]
    lassign [lindex $list $index] x0 x1
    set list [lreplace $list $index $index [list $x0 $at] [list [expr {$at + $width}] $x1]]
    dict set runs $row_y $list
    list [expr {double($at) / $dbu}] [expr {double($row_y) / $dbu}]
}

proc centroid {net} {
    set x 0; set y 0; set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix; incr y $iy; incr count
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set box [$bterm getBBox]
        incr x [$box xMin]; incr y [$box yMin]; incr count
    }
    if {!$count} { fail "net [$net getName] has no loads" }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]
}

set slew_buffers 0
proc fix_slew {bound} {
    global scenes slew_buffer slew_buffers clock_nets tag movable
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach scene $scenes {
        foreach item [slow_pins $scene $bound] {
            set net [pin_net [lindex $item 0]]
            if {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} { dict set nets [$net getName] 1 }
        }
    }
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        set kind [driver_kind $net]
        lassign [net_driver $net] type term
        if {$kind eq "gate" || $kind eq "repair_buffer" || $kind eq "port_buffer"} {
            set inst [$term getInst]
            set next [bigger [[$inst getMaster] getName]]
            if {$next ne "" && [net_cause $net] ne "wire" && [string match $movable [$inst getName]] \
                    && [has_room $inst $next]} {
                replace_cell [$inst getName] $next
                puts "b0: resized [$inst getName] to $next for $name"
                continue
            }
        }
        # A weak driver gets the buffer beside it, to drive the whole wire:
        # one at the loads left it a long wire into the buffer (135 ps,
        # run 8). A long wire is split halfway to the loads instead.
        if {$type eq "inst"} {
            lassign [[$term getInst] getLocation] x y
        } else {
            set box [$term getBBox]
            set x [$box xMin]; set y [$box yMin]
        }
        set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[net_cause $net] eq "wire"} {
            lassign [centroid $net] load_x load_y
            set place [list [expr {([lindex $place 0] + $load_x) / 2}] [expr {([lindex $place 1] + $load_y) / 2}]]
        }
        set place [free_site {*}$place $slew_buffer]
        if {$kind eq "gate" || $kind eq "repair_buffer" || $kind eq "port_buffer"} {
            insert_buffer -buffer_cell $slew_buffer -net $name -location $place \
                -buffer_name eco_slew -net_name eco_slew
        } else {
            # The repair commands refuse a net with a dont-touch register on
            # either side, so the buffer is put in by hand: it takes every
            # load, and the frozen driver keeps its pin and its net
            if {[llength [$net getBTerms]]} { fail "net $name of a frozen driver also drives a port" }
            set master [[ord::get_db] findMaster $slew_buffer]
            set buffer [odb::dbInst_create $block $master eco_slew_${tag}hand[incr slew_buffers]]
            set output [odb::dbNet_create $block eco_slew_${tag}hand_net$slew_buffers]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set frozen [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $output
                $load setDoNotTouch $frozen
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lassign $place x y
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            puts "b0: buffered $name by hand at $place"
            continue
        }
        incr slew_buffers
        puts "b0: buffered $name at $place"
    }
    return [dict size $nets]
}

# Cells that the repairs add are left on top of the fill, and clusters
# of them were legalized up to 171 um away. Each takes the nearest
# stretch of fill wide enough, once; hold buffers take B0's own prefix.
set sited [dict create]
proc site_repair_cells {} {
    global a0 sited tag
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[info exists a0($name)] || [string match eco_slew* $name] || [dict exists $sited $name]} continue
        if {[is_fill [$inst getMaster]]} continue
        if {[string match hold* $name]} {
            set name eco_$tag$name
            $inst rename $name
        }
        lassign [$inst getLocation] x y
        lassign [free_site [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$inst getMaster] getName]] px py
        $inst setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
        dict set sited $name 1
        incr count
    }
    return $count
}

build_room
limit_slew $slew_target

# Buffer insertion legalizes its neighbours, so cells that may not move
# are locked through the fixes
set locked {}
if {$movable ne "*"} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set round 0
set clean 0
while {$round < $max_rounds && !$clean} {
    incr round
    puts "b0: round $round"

    # Transition first, since it moves every delay that follows
    set fixed [fix_slew $slew_target]
    puts "b0: round $round, $fixed slow nets"
    refresh_parasitics

    # Hold at SS and FF, func first, then shift; ends that meet the
    # margin get no padding
    foreach mode {func shift} {
        set short 0
        foreach corner {SS FF} { incr short [llength [hold_ends ${mode}_$corner $hold_margin]] }
        if {!$short} continue
        set_mode $mode
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
        refresh_parasitics
    }
    site_repair_cells

    # Setup by sizing alone
    set late 0
    foreach scene $scenes { if {[sta::worst_slack -max -scene $scene] < 0} { set late 1 } }
    if {$late} {
        # Sizing first, threshold voltage too (SLVT stays barred), then
        # buffers, which take sites as the hold buffers do
        repair_timing -setup -sequence {size vt_swap buffer} -skip_cell_moves -skip_placing_again
        site_repair_cells
        refresh_parasitics
    }

    set check [survey $slew_target $hold_margin]
    set clean 1
    foreach scene $scenes {
        set misses [expr {[llength [dict get $check $scene slew]] + [llength [dict get $check $scene hold]]}]
        if {$misses || [dict get $check $scene setup] < 0} { set clean 0 }
        puts "b0: round $round $scene: [llength [dict get $check $scene slew]] slow pins,\
              [llength [dict get $check $scene hold]] hold ends, setup [dict get $check $scene setup]"
    }
}

foreach inst $locked { $inst setPlacementStatus PLACED }

# Whatever misses the B0 limits after the loop stops the stage
limit_slew $slew_limit
set check [survey $slew_limit 0]
foreach scene $scenes {
    set ends [dict get $check $scene hold]
    if {[llength $ends]} { fail "$scene: [llength $ends] hold endpoints left, first [lindex $ends 0]" }
    if {[llength [dict get $check $scene slew]]} { fail "$scene: slow pins left, first [lindex [dict get $check $scene slew] 0]" }
    if {[dict get $check $scene setup] < 0} { fail "$scene: setup [dict get $check $scene setup] ps after sizing" }
}

# ================================================================
# Placement of new and resized cells
# ================================================================
# New, resized, and moved by a repair (fill aside): a moved cell that
# stayed locked overlapped its neighbour in a trial at 20 ps of hold
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists a0($name)] || [lindex $a0($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {![is_fill [$inst getMaster]] && [$inst getLocation] ne [lrange $a0($name) 1 2]} {
        puts "b0: [$inst getName] was moved by a repair"
        lappend changed $inst
    }
}
puts "b0: [llength $changed] new or resized cells"

# Fill and decap come out only in the rows and stretches that these need
set fills {}
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fills $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
# Fill within a cell's width on either side and one row above and below
set removed 0
set height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $changed {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x_low  [expr {[$box xMin] - $width}]
    set x_high [expr {[$box xMax] + $width}]
    foreach row_y [dict keys $fills] {
        if {$row_y < [$box yMin] - $height || $row_y > [$box yMax]} continue
        set kept {}
        foreach item [dict get $fills $row_y] {
            lassign $item x0 x1 fill
            if {$x1 > $x_low && $x0 < $x_high} {
                odb::dbInst_destroy $fill
                incr removed
            } else {
                lappend kept $item
            }
        }
        dict set fills $row_y $kept
    }
}
puts "b0: $removed fill and decap cells taken out"

# Every unchanged cell is locked while the changed ones find legal sites
set held {}
set before [dict create]
foreach inst $changed {
    dict set before [$inst getName] [$inst getLocation]
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement $max_move_um
foreach inst $held { $inst setPlacementStatus PLACED }

set moved_far {}
foreach inst $changed {
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set move [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$move > $max_move_um} { lappend moved_far "[$inst getName] [format %.1f $move] um" }
}
if {[llength $moved_far]} { fail "moves above $max_move_um um refused: [join $moved_far {, }]" }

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
# Routing of the touched nets
# ================================================================
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "b0: [dict size $touched] nets to route again"
global_route -end_incremental

set route_seconds 3600
detailed_route \
    -output_drc        $reports/b0_route_drc.rpt \
    -droute_time_limit $route_seconds \
    -verbose           1
# ASAP7's technology LEF has no antenna rules, so this finds nothing; a
# fault would stop the stage, since the kit has no diode to repair it
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {[string is integer -strict $antennas] && $antennas > 0} { fail "$antennas antenna faults" }

# The check writes its report only where it finds markers
detailed_route -check_only -output_drc $reports/b0_drc.rpt
if {[file exists $reports/b0_drc.rpt] && [file size $reports/b0_drc.rpt] > 0} {
    fail "the router's check found markers (see b0_drc.rpt)"
}
puts "b0: router check clean"

source flow/check_macros.tcl
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [list $::env(TAP_CELL) FILLER* DECAP*] $::env(OUT_NETLIST)

# ================================================================
# Changes against A0
# ================================================================
set counts [dict create added 0 fill_added 0 resized 0 fill_resized 0 moved 0 removed 0 fill_removed 0]
set names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    set master [$inst getMaster]
    if {![info exists a0($name)]} {
        dict incr counts [expr {[is_fill $master] ? "fill_added" : "added"}]
        continue
    }
    lassign $a0($name) old x y
    if {$old ne [$master getName]} {
        # Refill that took an A0 filler's name is fill, not a resized cell
        set fill_name {^(FILLER|DECAP)}
        dict incr counts [expr {[regexp $fill_name $old] && [regexp $fill_name [$master getName]] ? "fill_resized" : "resized"}]
    }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y} { dict incr counts moved }
}
foreach name [array names a0] {
    if {[dict exists $names $name]} continue
    dict incr counts [expr {[regexp {^(FILLER|DECAP)} [lindex $a0($name) 0]] ? "fill_removed" : "removed"}]
}
set eco_hold_area 0.0
set eco_hold 0
foreach inst [$block getInsts] {
    if {![string match eco_${tag}hold* [$inst getName]]} continue
    set master [$inst getMaster]
    set eco_hold_area [expr {$eco_hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr eco_hold
}
# The share counts cells as the sign-off's change goal does: added and
# resized cells, fill aside, and every moved cell
set share [expr {double([dict get $counts added] + [dict get $counts resized] + [dict get $counts moved]) / $a0_cells}]
set churn [expr {double([dict get $counts added] + [dict get $counts fill_added] + [dict get $counts resized] \
                 + [dict get $counts fill_resized] + [dict get $counts moved]) / $a0_cells}]
set out [open $reports/changes.rpt w]
puts $out "$stepping changes against $start's final layout"
puts $out ""
puts $out [format "%-34s %8d" "cells added (buffers, delay cells)" [dict get $counts added]]
puts $out [format "%-34s %8d" "  of them slew buffers"            $slew_buffers]
puts $out [format "%-34s %8d" "  of them hold buffers"            $eco_hold]
puts $out [format "%-34s %8d" "fill and decap added"             [dict get $counts fill_added]]
puts $out [format "%-34s %8d" "cells resized (fill aside)"       [dict get $counts resized]]
puts $out [format "%-34s %8d" "fill renamed to another size"     [dict get $counts fill_resized]]
puts $out [format "%-34s %8d" "cells moved"                      [dict get $counts moved]]
puts $out [format "%-34s %8d" "cells removed"                    [dict get $counts removed]]
puts $out [format "%-34s %8d" "fill and decap removed"           [dict get $counts fill_removed]]
puts $out [format "%-34s %8d" "nets routed again"                [dict size $touched]]
puts $out [format "%-34s %8d" "$start cells (no fill, taps, macros)" $a0_cells]
puts $out [format "%-34s %7.3f%%  (at most %.0f%%)" "share changed" [expr {100.0 * $share}] [expr {100.0 * $change_budget}]]
puts $out [format "%-34s %7.3f%%" "share with fill counted" [expr {100.0 * $churn}]]
puts $out [format "%-34s %7.3f%%  ($start %.3f%%, under %.0f%%)" "hold buffer area" \
    [expr {100.0 * ($a0_hold_area + $eco_hold_area) / $a0_area}] [expr {100.0 * $a0_hold_area / $a0_area}] [expr {100.0 * $hold_budget}]]
puts $out [format "%-34s %8d" "rounds of the fix loop"            $round]
close $out
if {$share > $change_budget} { fail [format "%.3f%% of $start's cells changed" [expr {100.0 * $share}]] }

# ================================================================
# Final timing on the routed layout
# ================================================================
extract b0
set final [survey $slew_limit 0]
set out [open $reports/final_timing.rpt w]
puts $out "$stepping timing of the routed layout at $slew_limit ps and $hold_uncertainty ps of hold uncertainty"
puts $out ""
puts $out [format "%-10s %10s %10s %12s %12s" scene setup_ps hold_ps hold_ends slow_pins]
set misses {}
foreach scene $scenes {
    set slow [dict get $final $scene slew]
    set ends [dict get $final $scene hold]
    puts $out [format "%-10s %10s %10s %12d %12d" $scene [dict get $final $scene setup] \
        [dict get $final $scene holdws] [llength $ends] [llength $slow]]
    if {[llength $slow] || [llength $ends] || [dict get $final $scene setup] < 0} { lappend misses $scene }
}
close $out
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 1 -fields {slew cap} -digits 2 >> $reports/final_timing.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 1 -fields {slew cap} -digits 2 >> $reports/final_timing.rpt
    report_check_types -max_slew -max_count 3 -scenes $scene -digits 2 >> $reports/final_timing.rpt
}
if {[llength $misses]} { fail "the routed $stepping layout misses in [join $misses {, }] (see final_timing.rpt)" }
puts "b0: routed layout meets the B0 limits in every scene"
report_design_area
