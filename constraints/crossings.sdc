# ------------------------------------------------------------------------------
# crossings.sdc  Register-port crossings between cfg_clk and clk
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# cfg_clk to clk
# ------------------------------------------------------------------------------

# Request, confirmation and reset status leave cfg_clk registers and reach clk
# through two-flop synchronizers. The bound holds each wire to one clk period.
set_max_delay $period(clk) -ignore_clock_latency -from [all_registers -clock cfg_clk] -to [get_clocks clk]

# Address, direction and write data are launched one cfg_clk period before the
# registered request, and clk reads them only under the synchronized request.
# A path within one cfg_clk period keeps them ahead of that request. These
# inputs are the only other paths from cfg_clk to clk, and they stay inputs of
# cfg_clk, so that their capture counts as qualified by that synchronizer.
set_max_delay $period(cfg_clk) -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# clk to cfg_clk
# ------------------------------------------------------------------------------

# Acknowledge and the reset flag reach cfg_clk through two-flop synchronizers.
# The bound holds each wire to one clk period.
set_max_delay $period(clk) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# The read-data hold register is loaded when a read is served and holds until
# cfg_req falls. The capture register loads it only under the synchronized
# acknowledge, two cfg_clk edges later at the earliest, so one cfg_clk period
# bounds the path.
set_max_delay $period(cfg_clk) -ignore_clock_latency -from [get_cells u_cfg_bridge.read_hold*] -to [get_cells u_cfg_bridge.cfg_rdata*]
