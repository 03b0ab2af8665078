# ------------------------------------------------------------------------------
# clocks_func.sdc  Functional clocks and port budgets
# ------------------------------------------------------------------------------

# Clocks
create_clock -name clk     -period 889  [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Periods for the bounds on asynchronous inputs
set period(clk)     889
set period(cfg_clk) 5000

# External delay of each interface
set budget(samples)  400
set budget(table)    445
set budget(llr)      355
set budget(register) 2500
set budget(reset)    400
set budget(scan)     400
