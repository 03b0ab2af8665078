# ------------------------------------------------------------------------------
# report_timing.tcl  Slack, paths and limits of a stage at both corners
# ------------------------------------------------------------------------------

source flow/report_clock.tcl

# The timer sees extracted wires only once they are read back from SPEF. Port
# budgets are then read again on those wires, as sign-off reads them.
proc time_extracted {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_constraints
    set_propagated_clock [all_clocks]
}

# Markers in a report of the router's checker
proc count_markers {file} {
    set markers 0
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
    return $markers
}

proc write_check_summary {file markers antennas} {
    set summary [open $file w]
    puts $summary [format "%-22s %8s" Check Count]
    puts $summary [format "%-22s %8d" "router markers" $markers]
    puts $summary [format "%-22s %8d" "antenna violations" $antennas]
    close $summary
}

proc report_stage_timing {stage} {
    global reports
    set report_stage $stage

    # Setup at the slow corner, hold at both
    set summary [open $reports/${stage}_slack.rpt w]
    puts $summary [format "%-8s %-6s %10s %10s" Check Corner "WNS (ps)" "TNS (ps)"]
    foreach {check corner} {max ss min ss min ff} {
        set name [expr {$check eq "max" ? "setup" : "hold"}]
        set scene [sta::find_scene $corner]
        set wns [sta::format_time [sta::worst_slack_scene $scene $check] 1]
        set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 1]
        puts $summary [format "%-8s %-6s %10s %10s" $name $corner $wns $tns]
    }
    close $summary

    report_design_area > $reports/${stage}_area.rpt
    report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -corner ss -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_ss.rpt
    report_checks -path_delay min -corner ff -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_ff.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_clock_sinks $reports/${stage}_clock.rpt ss
    report_clock_sinks $reports/${stage}_clock_ff.rpt ff
    source flow/report_paths.tcl
}
