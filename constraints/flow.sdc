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
