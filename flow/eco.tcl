# ------------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ------------------------------------------------------------------------------

set timing_corners {ss ff}
source flow/read_design.tcl
source flow/report_timing.tcl
set ::clock_tree_built 1
read_stage $build/5_2_route.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach hook [list $::env(HOOK_PLACE)] {
    if {[file exists $hook]} {
        source $hook
    }
}

time_extracted $build/5_3_eco_initial.spef
report_stage_timing eco_initial

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Pins and places before the edits, to find the nets whose wires must go
set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }
    dict set before [$net getName] $pins
}

global_route -start_incremental
repair_setup_and_hold
detailed_placement

# Nets that are new, or whose pins changed or moved, lose their wires and are
# routed again. The rest keep theirs.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "nets routed again: $rerouted"

global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
drt::check_drc -output_file $reports/eco_check_drc.rpt
set markers [count_markers $reports/eco_check_drc.rpt]
write_check_summary $reports/eco_checks.rpt $markers $antennas

write_stage 5_3_eco

if {$markers > 0} {
    error "the route after the ECO left $markers markers"
}

time_extracted $build/5_3_eco.spef
report_stage_timing eco
