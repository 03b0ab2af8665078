# ------------------------------------------------------------------------------
# shift.sdc  Scan shift mode
# ------------------------------------------------------------------------------

source constraints/clocks_shift.sdc

# Scan shift is on in this mode, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

source constraints/interfaces.sdc
