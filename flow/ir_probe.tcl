# ----------------------------------------------------------------
# ir_probe.tcl  Static IR drop of one supply net, for diagnosis
# ----------------------------------------------------------------
# Solves one net of a layout with ideal supplies at given feed points,
# each instance drawing the power of a table, and can make chosen layers
# ideal, so that the drop at a point splits by layer. It is the project's
# own probe for grid design; the sign-off's ir check judges the layout.
#
# Environment:
#   LEFS       technology LEF first, then cells and macros
#   DEF        layout
#   NET        VDD or VSS
#   POWER_TSV  instance<TAB>cell<TAB>...<TAB>total_w, with a header
#   MACRO_MW   "cell mW cell mW ..." added to each instance of the cell
#   SOURCES    file of lines "NET LAYER X Y" (um): a 0.544 um square feed each
#   IDEAL      layers and cut layers to make (nearly) ideal, or empty
#   OUT        stem of the voltage and current files
# ----------------------------------------------------------------
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $::env(NET)]
if {$net eq "NULL"} { puts "ir_probe: ERROR no net $::env(NET)"; exit 1 }
set dbu [$tech getDbUnitsPerMicron]

# ================================================================
# Layer resistance: per square from the platform's per-um wire figures at
# each layer's minimum width, and per cut from its via figures
# ================================================================
set per_um  {M1 0.0704175 M2 0.0462311 M3 0.0363251 M4 0.0203083 M5 0.0193005 M6 0.0118619 M7 0.0125311}
set per_cut {V1 0.0172 V2 0.0172 V3 0.0172 V4 0.0118 V5 0.0118 V6 0.0082 V7 0.0082}
foreach {name kohm} $per_um {
    set layer [$tech findLayer $name]
    set ohms  [expr {$kohm * 1000.0 * [$layer getWidth] / double($dbu)}]
    if {$name in $::env(IDEAL)} { set ohms 1e-6 }
    $layer setResistance $ohms
}
foreach {name kohm} $per_cut {
    set ohms [expr {$kohm * 1000.0}]
    if {$name in $::env(IDEAL)} { set ohms 1e-6 }
    [$tech findLayer $name] setResistance $ohms
}

# ================================================================
# Voltages and instance power
# ================================================================
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage 0.63 }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0.0 }
    }
}
set extra [dict create {*}$::env(MACRO_MW)]
set table [open $::env(POWER_TSV)]
gets $table
set watts [dict create]
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [list [lindex $fields 1] [lindex $fields end]]
}
close $table
set given 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set w 0.0
    if {[dict exists $watts $name]} { set w [lindex [dict get $watts $name] 1] }
    set master [[$inst getMaster] getName]
    if {[dict exists $extra $master]} { set w [expr {$w + [dict get $extra $master] * 1e-3}] }
    if {$w > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $w
        incr given
        set total [expr {$total + $w}]
    }
}
puts [format "ir_probe: %d instances draw %.2f mW" $given [expr {$total * 1e3}]]

# ================================================================
# Feed points: the net's own pins become wires, the feeds its only pin
# ================================================================
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
    }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} { set bterm [odb::dbBTerm_create $net probe_feed] }
set bpin [odb::dbBPin_create $bterm]
set half [expr {round(0.272 * $dbu)}]
set feeds 0
set f [open $::env(SOURCES)]
while {[gets $f line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} { continue }
    lassign $line feed_net layer x y
    if {$feed_net ne $::env(NET)} { continue }
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    incr feeds
}
close $f
if {$feeds == 0} { puts "ir_probe: ERROR no feed points for $::env(NET)"; exit 1 }
$bpin setPlacementStatus FIRM
puts "ir_probe: $feeds feed points, ideal: [expr {$::env(IDEAL) eq "" ? "none" : $::env(IDEAL)}]"

analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT).voltage.csv -enable_em -em_outfile $::env(OUT).current.csv
puts "ir_probe: done"
