# ------------------------------------------------------------------------------
# picture.tcl  Layout picture of a placed DEF
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins, with the supply straps on M8 and M9 alone, unless
# the caller names the layers to hide
set hidden {M1 M2 M3 M4 M5 M6 M7}
if {[info exists ::env(LAYOUT_HIDE)]} {
    set hidden $::env(LAYOUT_HIDE)
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
set resolution 0.1
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(LAYOUT_PNG)
