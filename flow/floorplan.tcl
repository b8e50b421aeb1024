# ----------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ================================================================
# Outline
# ================================================================
source $::env(FRAGMENT)

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Signals stay on M7 and below, where the chip's supply straps leave room
set_routing_layers -signal M2-M7 -clock M4-M7

# ================================================================
# Macro row and row store
# ================================================================
# Positions come on tracks from the plan, so they are taken exactly
set block [ord::get_db_block]

proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)$name\\." [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

foreach entry $macro_plan {
    lassign $entry name x y orient
    set inst [find_macro $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: macros without a place: $unplaced"
}

# Keep-outs: no rows and no cells within the halo
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# ================================================================
# Pins
# ================================================================
# Pins are given on the edge, so snapping them onto tracks is routine
suppress_message PPL 70
foreach entry $pin_plan {
    lassign $entry name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# ================================================================
# Taps
# ================================================================
tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL) \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ================================================================
# Power grid
# ================================================================
source flow/pdn.tcl

# ================================================================
# Scan flops
# ================================================================
# Every rising-edge flop becomes its scan twin of the same drive and Vt,
# under the same name. The twins have only QN, as the flops do, so the
# data pins keep their nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RLS]+)$} $master -> drive flavor]} continue
    set twin [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
    if {$twin eq "NULL"} {
        error "floorplan: no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "floorplan: $swapped flops swapped for scan flops"

# The reset synchronizers clear asynchronously, and no scan flop has a
# clear pin, so their flops stay plain and off the chains. Any other
# plain flop is an error.
set reset_stages {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF} $master]} continue
    if {[regexp {^DFFASRHQN} $master] && [regexp {^u_(core|ring)_rst\.} [$inst getName]]} {
        lappend reset_stages [$inst getName]
    } else {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "floorplan: flops without a scan twin: [lrange $plain 0 9]"
}
puts "floorplan: [llength $reset_stages] reset synchronizer flops stay off the chains"

# ================================================================
# Checks
# ================================================================
source flow/check_macros.tcl

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
