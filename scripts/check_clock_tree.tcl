# ------------------------------------------------------------------------------
# check_clock_tree.tcl  Insertion delay and skew at every clock sink
# ------------------------------------------------------------------------------

set ::env(CHECK_CLOCKS) propagated
source [file join [file dirname [info script]] read_layout.tcl]

set max_latency [expr {[info exists ::env(CLOCK_LATENCY_MAX)] ? $::env(CLOCK_LATENCY_MAX) : 350.0}]
set max_skew    [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 80.0}]

# Macros on port paths are held to sign-off's bound on port-path registers,
# 5% of the period from the mean register arrival.
set port_macros [expr {[info exists ::env(MACROS_BITMAP)] ? $::env(MACROS_BITMAP) : "*g_bitmap*u_ram"}]
set port_bound  [expr {0.05 * [get_property [get_clocks clk] period]}]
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

    # Mean over flop and latch pins, as sign-off takes it
    set register_total 0.0
    set register_count 0
    foreach pin [concat $flops $latches] {
        set register_total [expr {$register_total + [get_property $pin arrival_max_rise]}]
        incr register_count
    }
    set register_mean [expr {$register_count ? $register_total / $register_count : 0.0}]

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
    if {[llength $macros]} {
        puts [format "  macro clock pins against the mean register arrival %.1f ps" $register_mean]
        foreach pin $macros {
            set name [get_full_name $pin]
            set arrival [get_property $pin arrival_max_rise]
            set offset [expr {$arrival - $register_mean}]
            set port [string match $port_macros [get_full_name [get_cells -of_objects $pin]]]

            # The clock gate that drives the pin, and where the tree reaches it
            set gate_note ""
            set gate_output [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $gate_output] == 1} {
                set gate [get_cells -of_objects $gate_output]
                if {[string match "ICG*" [get_property $gate ref_name]]} {
                    set gate_clock [get_pins [get_full_name $gate]/CLK]
                    set gate_note [format ", gate clock pin at %.1f" [get_property $gate_clock arrival_max_rise]]
                }
            }
            puts [format "    %7.1f  %+6.1f  %s%s%s" $arrival $offset $name $gate_note [expr {$port ? "  (port path)" : ""}]]
            if {$port && abs($offset) > $port_bound} {
                lappend failures [format "%s: %s is %.1f ps from the mean register arrival, over %g ps" \
                                      $clock_name $name [expr {abs($offset)}] $port_bound]
            }
        }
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
