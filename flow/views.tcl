# ------------------------------------------------------------------------------
# views.tcl  Timing view and parasitics of the block at one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
set timing_view 1
source flow/read_design.tcl
source flow/report_timing.tcl
set ::clock_tree_built 1
read_stage $build/6_final.odb 0
set views $build/views
file mkdir $views
time_extracted $views/$::env(DESIGN_TOP)_$corner.spef

# The model is written without on-chip variation. The writer derates the
# check arcs but not the clock-to-output and clock tree arcs, so every derate
# goes to 1 here, and the top derates the block's arcs as its own cells.
unset_timing_derate

write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $views/$::env(DESIGN_TOP)_$corner.lib

# Abstract once, with the slow corner
if {$corner eq "ss"} {
    write_abstract_lef $views/$::env(DESIGN_TOP).lef
}
