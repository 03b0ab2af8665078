# ------------------------------------------------------------------------------
# interfaces.sdc  Port drivers, loads, derates and budgets
# ------------------------------------------------------------------------------

# Drivers and loads
# The block's own timing views are written without the input driver, because
# the timing model would count its delay into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Design rules
# No net drives more than 16 pins. This holds every datapath register to the
# specification's fanout limit, and layout buffers or clones beyond it.
set_max_fanout 16 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their own delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ------------------------------------------------------------------------------
# Budgets from the mean clock arrival at the registers
# ------------------------------------------------------------------------------

# The helper comes from the sign-off install that SIGNOFF_HOME names in the
# flow settings. Read outside the flow, it comes from the signoff command on
# the PATH.
if {[info exists ::env(SIGNOFF_HOME)]} {
    set signoff_home $::env(SIGNOFF_HOME)
} else {
    set signoff_home [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]]
}
source $signoff_home/sdc.tcl
set core_arrival   [at_mean_arrival clk]
set config_arrival [at_mean_arrival cfg_clk]

proc set_interface_budget {arrival budget ports} {
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$arrival -max $budget $inputs
        set_input_delay {*}$arrival -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$arrival -max $budget $outputs
        set_output_delay {*}$arrival -min 0       $outputs
    }
}

# Samples and table load (west)
set_interface_budget $core_arrival $budget(samples) {smp_*}
set_interface_budget $core_arrival $budget(table)   {tbl_*}

# LLR streams (east)
set_interface_budget $core_arrival $budget(llr) {llr0_* llr1_*}

# Register port (south)
set_interface_budget $config_arrival $budget(register) {cfg_req cfg_ack cfg_write cfg_addr* cfg_wdata* cfg_rdata*}

# Scan (south)
# Chain 7 ends on the cfg_clk flops, so its output is timed against that clock.
set_interface_budget $core_arrival   $budget(scan) {scan_en scan_in* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_interface_budget $config_arrival $budget(scan) {scan_out[7]}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

set_interface_budget $core_arrival   $budget(reset)    {rst_n}
set_interface_budget $config_arrival $budget(register) {cfg_rst_n}

# rst_n is asynchronous and enters only its two-flop synchronizer. The bound
# keeps it within one clk period, whatever the phase at which it changes.
set_max_delay $period(clk) -ignore_clock_latency -from [get_ports rst_n]

# cfg_rst_n is asynchronous and enters only its two-flop synchronizer. The
# bound keeps it within one cfg_clk period, whatever the phase at which it changes.
set_max_delay $period(cfg_clk) -ignore_clock_latency -from [get_ports cfg_rst_n]
