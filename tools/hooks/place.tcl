# ------------------------------------------------------------------------------
# place.tcl  Router settings for the placement stages
# ------------------------------------------------------------------------------

# Repairs keep the gates between input ports and registers and copy no
# register, so the placed netlist still pairs register by register with RTL.
set_opt_config -keep_reset_gates 1 -copy_registers off
