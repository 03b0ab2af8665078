# ------------------------------------------------------------------------------
# clocks_shift.sdc  Scan shift clocks and port budgets
# ------------------------------------------------------------------------------

# Clocks
# Both clocks come from the tester in shift, so they are timed together.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Periods for the bounds on asynchronous inputs
set period(clk)     10000
set period(cfg_clk) 10000

# External delay of each interface
set budget(samples)  5000
set budget(table)    5000
set budget(llr)      5000
set budget(register) 5000
set budget(reset)    5000
set budget(scan)     5000
