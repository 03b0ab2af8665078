# ------------------------------------------------------------------------------
# check_stage_balance.tcl  Share of the period in each arithmetic stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] read_layout.tcl]

# Arithmetic stages by the registers that end them
set stages {
    A1 u_detector.a1_*
    A2 u_detector.det_*
    A3 u_scaler.sc_*
    A4 u_demapper.dm_*
}
set low  [expr {[info exists ::env(STAGE_MIN)] ? $::env(STAGE_MIN) : 70.0}]
set high [expr {[info exists ::env(STAGE_MAX)] ? $::env(STAGE_MAX) : 97.0}]
set clock_period [get_property [get_clocks clk] period]

puts [format "%-6s %-18s %10s %8s  %s" Stage Endpoints "Delay (ps)" Share "Worst path"]
set failures {}
foreach {stage pattern} $stages {
    set ends [get_cells -quiet $pattern]
    if {![llength $ends]} {
        lappend failures "$stage: no register matches $pattern"
        continue
    }
    set paths [find_timing_paths -path_delay max -from [all_registers -clock clk] -to $ends \
                   -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        lappend failures "$stage: no flop-to-flop path to $pattern"
        continue
    }

    # Clock-to-output, logic and setup time, without clock latency or uncertainty.
    # The path is read out before the next query, which may free it.
    set path [lindex $paths 0]
    set start_pin [[[$path path] start_path] pin]
    set start [get_full_name $start_pin]
    set end [get_full_name [[$path path] pin]]
    set arrival [sta::time_sta_ui [expr {[$path data_arrival_time] + [$path margin]}]]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_register_clock == 1"]
    set launch [get_property [lindex $clock_pin 0] arrival_max_rise]
    if {[llength $clock_pin] != 1 || ![string is double -strict $launch]} {
        lappend failures "$stage: no clock arrival at the launching register $start"
        continue
    }
    set delay [expr {$arrival - $launch}]
    set share [expr {100.0 * $delay / $clock_period}]
    puts [format "%-6s %-18s %10.1f %7.1f%%  %s -> %s" $stage $pattern $delay $share $start $end]
    if {$share < $low || $share > $high} {
        lappend failures [format "%s: %.1f%% of the %g ps period is outside %g%% to %g%%" $stage $share $clock_period $low $high]
    }
}

if {[llength $failures]} {
    foreach line $failures {
        puts "FAIL $line"
    }
    exit 1
}
puts "PASS every arithmetic stage within $low% to $high% of the period"
