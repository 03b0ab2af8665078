# ------------------------------------------------------------------------------
# global_route.tcl  Global route, congestion and repair on routed estimates
# ------------------------------------------------------------------------------

set timing_corners {ss ff}
source flow/read_design.tcl
source flow/report_timing.tcl
set ::clock_tree_built 1
read_stage $build/4_cts.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach hook [list $::env(HOOK_PLACE)] {
    if {[file exists $hook]} {
        source $hook
    }
}

# ------------------------------------------------------------------------------
# Route and repair
# ------------------------------------------------------------------------------

global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing grt_initial

global_route -start_incremental
repair_design
repair_setup_and_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion.rpt
check_placement -verbose
global_connect

write_stage 5_1_grt
write_guides $build/5_1_grt.guide

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing grt
check_antennas -report_file $reports/grt_antenna.rpt
