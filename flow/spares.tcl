# ----------------------------------------------------------------
# spares.tcl  Spare-cell clusters over the standard-cell area
# ----------------------------------------------------------------
# Sourced by place.tcl after global placement, ahead of the scan chains.

# ================================================================
# Settings
# ================================================================
# Gates of the kinds that metal fixes need; AO22 and AOI22 stand in for
# a multiplexer, which the kit does not have
set spare_gates      {INVx2 3 BUFx2 3 NAND2x1 2 NOR2x1 2 AOI21x1 2 OAI21x1 2 AO22x1 1 AOI22x1 1 XOR2x1 1}
set spare_flop       SDFHx1
set spare_flops      4
set ring_spare_flops 4
set spare_tie        TIELOx1
set spare_flavor     R

# Cluster centres: rows above the south band's port registers and pin
# fan-out, columns at a pitch that leaves every point of the core within
# spare_reach of a centre, less a margin for legalization. A centre that
# falls in a keep-out moves to its edge.
set spare_reach   25.0
set spare_margin  2.0
set south_band    16.0
set cluster_pitch 32.0
set cluster_rows  {16.0 44.0 72.0}
set cluster_width 6.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_master {kind} {
    set master [[ord::get_db] findMaster "${kind}_ASAP7_75t_$::spare_flavor"]
    if {$master eq "NULL"} {
        error "spares: no cell ${kind}_ASAP7_75t_$::spare_flavor"
    }
    return $master
}

# ================================================================
# Keep-outs
# ================================================================
# Macro halos, widened by the margin, as boxes in database units
set keepouts [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set margin [expr {round($spare_margin * $dbu)}]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]

proc clear_of_keepouts {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# The point nearest (x, y) in the core and clear of every keep-out.
# Global placement can leave a cell inside a halo, for legalization to
# move out.
proc clear_spot {x y} {
    set candidates [list [list $x $y]]
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend candidates [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                               [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]
        }
    }
    set best ""
    set nearest 1e18
    foreach point $candidates {
        lassign $point px py
        if {$px < [$::core xMin] || $px > [$::core xMax] || $py < [$::core yMin] || $py > [$::core yMax]} continue
        if {![clear_of_keepouts $px $py]} continue
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $point
        }
    }
    return $best
}

# ================================================================
# Cluster centres
# ================================================================
set centres {}
set width [expr {[$core xMax] - [$core xMin]}]
set columns [expr {int(ceil($width / ($cluster_pitch * $dbu)))}]
set pitch [expr {$width / double($columns)}]
foreach row $cluster_rows {
    set y [expr {[$core yMin] + round($row * $dbu)}]
    for {set k 0} {$k < $columns} {incr k} {
        set x [expr {round([$core xMin] + ($k + 0.5) * $pitch)}]
        set spot [clear_spot $x $y]
        if {$spot ne ""} {
            lappend centres $spot
        }
    }
}

# The channel between the two banks of a pair holds their pin logic, out
# of reach of the grid, so it gets clusters of its own at a quarter and
# three quarters of the core's height
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getHeight] >= [$core dy] / 2} {
        set box [$inst getBBox]
        lappend banks [list [$box xMin] [$box xMax]]
    }
}
set banks [lsort -integer -index 0 $banks]
set channel_widths {}
for {set k 1} {$k < [llength $banks]} {incr k} {
    set left  [lindex $banks [expr {$k - 1}] 1]
    set right [lindex $banks $k 0]
    if {$right - $left > round(20.0 * $dbu)} continue
    set x [expr {($left + $right) / 2}]
    lappend channel_widths [expr {$right - $left - round(4.0 * $dbu)}]
    foreach share {0.25 0.75} {
        set y [expr {round([$core yMin] + $share * [$core dy])}]
        set taken 0
        foreach centre $centres {
            if {abs([lindex $centre 0] - $x) < $right - $left && abs([lindex $centre 1] - $y) < round(15.0 * $dbu)} {
                set taken 1
            }
        }
        if {!$taken} {
            lappend centres [list $x $y channel]
        }
    }
}
puts "spares: [llength $centres] cluster centres on the grid and in [llength $channel_widths] bank channels"

# Further centres where a placed cell is still out of reach
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} continue
    lassign [$inst getLocation] x y
    lappend cells [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
set reach [expr {($spare_reach - $spare_margin) * $dbu}]
while 1 {
    set farthest 0
    set far_cell {}
    foreach cell $cells {
        lassign $cell x y
        set nearest 1e18
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_cell $cell
        }
    }
    if {$farthest <= $reach} break
    lassign $far_cell x y
    set spot [clear_spot $x [expr {max($y, [$core yMin] + round($south_band * $dbu))}]]
    if {$spot eq ""} {
        error "spares: no clear spot near a cell at ([expr {$x / $dbu}], [expr {$y / $dbu}]) out of reach"
    }
    lappend centres $spot
    puts [format "spares: centre added at (%.1f, %.1f) for a cell at (%.1f, %.1f), %.1f um from the nearest" \
        [expr {[lindex $spot 0] / $dbu}] [expr {[lindex $spot 1] / $dbu}] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$farthest / $dbu}]]
}

# ================================================================
# Ring flops near the ring node
# ================================================================
# The ring node's cells gather at its two ports, most of them at one end
# of the strip, so the ring flops go to the cluster nearest the median of
# their positions rather than the mean
set ring_xs {}
set ring_ys {}
foreach inst [$block getInsts] {
    if {![regexp {^u_ring\.} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend ring_xs $x
    lappend ring_ys $y
}
if {![llength $ring_xs]} {
    error "spares: no cell of the ring node found"
}
set ring_x [lindex [lsort -integer $ring_xs] [expr {[llength $ring_xs] / 2}]]
set ring_y [lindex [lsort -integer $ring_ys] [expr {[llength $ring_ys] / 2}]]
set ring_cluster 0
set nearest 1e18
for {set k 0} {$k < [llength $centres]} {incr k} {
    lassign [lindex $centres $k] x y
    set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set ring_cluster $k
    }
}

# ================================================================
# Clusters
# ================================================================
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock  [[$block findBTerm core_clk] getNet]
set ring_clock  [[$block findBTerm ring_clk] getNet]
set spare_count 0

for {set k 0} {$k < [llength $centres]} {incr k} {
    lassign [lindex $centres $k] cx cy kind
    set prefix "spare_$k"

    set tie [odb::dbInst_create $block [spare_master $spare_tie] "${prefix}_tie"]
    # The net must not share the tie cell's name: in SPEF, a coupling node
    # of a net named like an instance reads as a pin of that instance
    set tie_net [odb::dbNet_create $block "${prefix}_tie_net"]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    set members [list $tie]

    dict for {kind count} $spare_gates {
        set master [spare_master $kind]
        for {set j 0} {$j < $count} {incr j} {
            set gate [odb::dbInst_create $block $master "${prefix}_[string tolower $kind]_$j"]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $gate setDoNotTouch 1
            lappend members $gate
        }
    }

    # Spare flops stay free for the tree builder: D tied, clock at a leaf
    # of the ungated tree, scan enable connected, on a chain once stitched
    set flops [list [list core $core_clock $spare_flops]]
    if {$k == $ring_cluster} {
        lappend flops [list ring $ring_clock $ring_spare_flops]
    }
    foreach entry $flops {
        lassign $entry domain clock count
        for {set j 0} {$j < $count} {incr j} {
            set name "${prefix}_${domain}_flop_$j"
            set flop [odb::dbInst_create $block [spare_master $spare_flop] $name]
            [$flop findITerm D] connect $tie_net
            [$flop findITerm CLK] connect $clock
            [$flop findITerm SE] connect $scan_enable
            [$flop findITerm QN] connect [odb::dbNet_create $block "${name}_qn"]
            lappend members $flop
        }
    }

    $tie_net setDoNotTouch 1

    # Rows of the cluster around its centre, narrower in a bank channel
    set limit [expr {round($cluster_width * $dbu)}]
    if {$kind eq "channel"} {
        set limit [expr {min($limit, [lindex $channel_widths 0])}]
    }
    set rows [list {}]
    set used 0
    foreach inst $members {
        set w [[$inst getMaster] getWidth]
        if {$used + $w > $limit && [llength [lindex $rows end]]} {
            lappend rows {}
            set used 0
        }
        lset rows end [concat [lindex $rows end] [list $inst]]
        incr used $w
    }
    set y [expr {$cy - [llength $rows] * $row_height / 2}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    foreach row $rows {
        set total 0
        foreach inst $row {
            incr total [[$inst getMaster] getWidth]
        }
        set x [expr {$cx - $total / 2}]
        set x [expr {$x - ($x - [$core xMin]) % $site_width}]
        foreach inst $row {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        incr y $row_height
    }
    incr spare_count [llength $members]
}
puts "spares: [llength $centres] clusters, $spare_count cells, ring flops in spare_$ring_cluster"
