# ------------------------------------------------------------------------------
# flow.sdc  Functional clocks with scan_en free for layout
# ------------------------------------------------------------------------------

# scan_en is left free, so that repair sees the shift paths as well as the
# functional ones. Sign-off holds it in each mode by case analysis.
# Hold across the crossings stays timed, because shift mode times both clocks
# together and the flow must repair those paths for it.
source constraints/clocks_func.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc

# ------------------------------------------------------------------------------
# Bitmap read to smp_ready before the tree
# ------------------------------------------------------------------------------

# With ideal clocks, synthesis and placement see neither the output buffer
# and wires of this path nor how little of the bitmap clock lead survives the
# derates, and stop at a select and class tree that misses once the tree is
# built. Until then the port is budgeted 60 ps tighter.
if {![info exists ::clock_tree_built]} {
    set_output_delay {*}$core_arrival -max [expr {$budget(samples) + 60}] [get_ports smp_ready]
}
