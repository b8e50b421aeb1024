# ----------------------------------------------------------------
# check_macros.tcl  Macro legality and supply connections
# ----------------------------------------------------------------
set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}
set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]

# Signal pins of a turned macro face south on M5 tracks, of an upright
# macro west or east on M4 tracks
proc track_step {layer axis} {
    set block [ord::get_db_block]
    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$tracks getGridX] : [$tracks getGridY]}]
    return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc pins_on_tracks {inst} {
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        lassign [track_step M5 x] start pitch
        set axis x
    } else {
        lassign [track_step M4 y] start pitch
        set axis y
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        if {($centre - $start) % $pitch} {
            return 0
        }
    }
    return 1
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Placed inside the core, on the grids, apart from each other
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {![pins_on_tracks $inst]} {
        lappend faults "$name has signal pins off the routing tracks"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}

# Every supply pin of every instance is on a supply net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
        puts "check_macros: $fault"
    }
    error "check_macros: [llength $faults] faults"
}
puts "check_macros: [llength $macros] macros legal, every supply pin connected"
