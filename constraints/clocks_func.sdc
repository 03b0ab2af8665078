# ------------------------------------------------------------------------------
# clocks_func.sdc  Functional clocks and port budgets
# ------------------------------------------------------------------------------

# Core clock period of the grade in ps (889 at 1.125 GHz, 833 at 1.2 GHz). The
# flow settings and each sign-off configuration set it, and a run without it
# stops here.
set period(clk)     $::env(CLK_PERIOD)
set period(cfg_clk) 5000

# Clocks
create_clock -name clk     -period $period(clk)     [get_ports clk]
create_clock -name cfg_clk -period $period(cfg_clk) [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# External delay of each interface, the same in both grades
set budget(samples)  400
set budget(table)    445
set budget(llr)      355
set budget(register) 2500
set budget(reset)    400
set budget(scan)     400
