# ------------------------------------------------------------------------------
# detail_route.tcl  Detailed route and the checks of the routed design
# ------------------------------------------------------------------------------

set timing_corners {ss ff}
source flow/read_design.tcl
source flow/report_timing.tcl
set ::clock_tree_built 1
read_stage $build/5_1_grt.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach hook [list $::env(HOOK_PLACE)] {
    if {[file exists $hook]} {
        source $hook
    }
}

# A route that has not converged within the limit stops with its markers left,
# and the stage then fails on the count below.
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The kit's LEF carries no antenna rules, so this count is expected to be 0.
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
drt::check_drc -output_file $reports/route_check_drc.rpt
set markers [count_markers $reports/route_check_drc.rpt]
check_placement -verbose
write_check_summary $reports/route_checks.rpt $markers $antennas

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage 5_2_route

if {$markers > 0} {
    error "detailed route left $markers markers"
}

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

time_extracted $build/5_2_route.spef
report_stage_timing route
