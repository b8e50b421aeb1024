# ----------------------------------------------------------------
# port_registers.tcl  Registers next to each port
# ----------------------------------------------------------------
# A port register takes a data or valid input at its D pin, or drives an
# output from its QN pin, through buffers and inverters alone.
proc port_flops {bterm} {
    set flops {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^SDFH} $master] && $pin in {D QN}} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set other [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
                lappend nets [[$inst findITerm $other] getNet]
            }
        }
    }
    return $flops
}
