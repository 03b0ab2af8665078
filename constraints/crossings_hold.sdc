# ------------------------------------------------------------------------------
# crossings_hold.sdc  No hold check across the functional crossings
# ------------------------------------------------------------------------------

set config_registers [all_registers -clock cfg_clk]

# The synchronizers take any alignment of the two clocks, so hold is not timed.
# The register port's inputs keep their own hold check against clk.
set_false_path -hold -from $config_registers -to [get_clocks clk]

# The synchronizers take any alignment of the two clocks, so hold is not timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
