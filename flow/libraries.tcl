# ----------------------------------------------------------------
# libraries.tcl  Slow and fast libraries and barred cells
# ----------------------------------------------------------------
# Stages up to placement time the slow corner alone. From the clock tree
# on, a stage sets two_corners first, so that hold is repaired at the
# fast corner while setup stays at the slow one.
if {[info exists two_corners] && $two_corners} {
    define_corners slow fast
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

set_dont_use $::env(DONT_USE)
