# ------------------------------------------------------------------------------
# views_sdc.tcl  Constraints of one mode for the hand-off
# ------------------------------------------------------------------------------

# The mode's own constraints, drivers included, with the port budgets taken
# against the routed tree
source flow/read_design.tcl
set ::clock_tree_built 1
read_stage $build/6_final.odb 0
read_spef $build/6_final.spef
read_constraints
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(VIEW_SDC)]
write_sdc $::env(VIEW_SDC)
