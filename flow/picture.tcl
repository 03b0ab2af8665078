# ------------------------------------------------------------------------------
# picture.tcl  Layout picture of a placed DEF
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins, with the supply straps on M8 and M9 alone
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $::env(LAYOUT_PNG)
