# ------------------------------------------------------------------------------
# check_clock_tree.tcl  Insertion delay and skew at every clock sink
# ------------------------------------------------------------------------------

set ::env(CHECK_CLOCKS) propagated
source [file join [file dirname [info script]] read_layout.tcl]

set max_latency [expr {[info exists ::env(CLOCK_LATENCY_MAX)] ? $::env(CLOCK_LATENCY_MAX) : 350.0}]
set max_skew    [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 80.0}]
set failures {}

foreach clock_name {clk cfg_clk} {
    # Flop, latch and macro clock pins of the clock
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
        if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    set latches [all_registers -clock $clock_name -clock_pins -level_sensitive]
    set pins [concat $flops $latches $macros]
    if {![llength $pins]} {
        lappend failures "$clock_name: no clock sinks found"
        continue
    }

    set latencies {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend failures "$clock_name: no clock arrival at [get_full_name $pin]"
            continue
        }
        lappend latencies [list $arrival [get_full_name $pin]]
    }
    if {![llength $latencies]} {
        continue
    }
    set latencies [lsort -real -index 0 $latencies]
    set minimum [lindex $latencies 0 0]
    set maximum [lindex $latencies end 0]
    set total 0.0
    foreach item $latencies {
        set total [expr {$total + [lindex $item 0]}]
    }
    set mean [expr {$total / [llength $latencies]}]
    set skew [expr {$maximum - $minimum}]

    puts [format "%-8s sinks %5d (flops %d, latches %d, macros %d)" $clock_name [llength $pins] \
              [llength $flops] [llength $latches] [llength $macros]]
    puts [format "%-8s min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" $clock_name $minimum $mean $maximum $skew]
    puts "  latest sinks"
    foreach item [lrange [lreverse $latencies] 0 4] {
        puts [format "    %7.1f  %s" {*}$item]
    }
    puts "  earliest sinks"
    foreach item [lrange $latencies 0 2] {
        puts [format "    %7.1f  %s" {*}$item]
    }
    if {$maximum > $max_latency} {
        lappend failures [format "%s: insertion delay %.1f ps is over %g ps" $clock_name $maximum $max_latency]
    }
    if {$skew > $max_skew} {
        lappend failures [format "%s: skew %.1f ps is over %g ps" $clock_name $skew $max_skew]
    }
}

if {[llength $failures]} {
    foreach line [lrange $failures 0 19] {
        puts "FAIL $line"
    }
    exit 1
}
puts "PASS insertion delay and skew within $max_latency ps and $max_skew ps"
