# ----------------------------------------------------------------
# libraries.tcl  Slow-corner libraries and barred cells
# ----------------------------------------------------------------
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

set_dont_use $::env(DONT_USE)
