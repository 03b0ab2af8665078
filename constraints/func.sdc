# ------------------------------------------------------------------------------
# func.sdc  Functional mode
# ------------------------------------------------------------------------------

source constraints/clocks_func.sdc

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc
source constraints/crossings.sdc
source constraints/crossings_hold.sdc
