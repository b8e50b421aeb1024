# ----------------------------------------------------------------
# layout_image.tcl  Picture of the final layout
# ----------------------------------------------------------------
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Cells, macros and signal wires; fill and the supply grid left out
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(OUT_PNG)
