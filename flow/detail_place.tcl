# ------------------------------------------------------------------------------
# detail_place.tcl  Repair and detailed placement
# ------------------------------------------------------------------------------

source flow/read_design.tcl
read_stage $build/3_2_scan.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {[file exists $::env(HOOK_PLACE)]} {
    source $::env(HOOK_PLACE)
}

# A buffer on every port, so that no port meets logic directly
buffer_ports

# Slew, capacitance and fanout first, the scan_en tree among them
estimate_parasitics -placement
repair_design
detailed_placement

# Setup at placement, with ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
global_connect

write_stage 3_3_place

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area > $reports/place_area.rpt
report_worst_slack -max -digits 1 > $reports/place_slack.rpt
report_wns -digits 1 >> $reports/place_slack.rpt
report_tns -digits 1 >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
source flow/report_paths.tcl
