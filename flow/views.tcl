# ------------------------------------------------------------------------------
# views.tcl  Timing view and parasitics of the block at one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
set timing_view 1
source flow/read_design.tcl
source flow/report_timing.tcl
set ::clock_tree_built 1
read_stage $build/6_final.odb 0
set views $build/views
file mkdir $views
time_extracted $views/$::env(DESIGN_TOP)_$corner.spef

# The model is written without on-chip variation. The writer derates the
# check arcs but not the clock-to-output and clock tree arcs, so every derate
# goes to 1 here, and the top derates the block's arcs as its own cells.
unset_timing_derate

set model $views/$::env(DESIGN_TOP)_$corner.lib
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $model

# Abstract once, with the slow corner. This raw copy keeps every shape that
# the writer gives, and abstract_full.py makes the hand-off abstract of it.
if {$corner eq "ss"} {
    write_abstract_lef $views/$::env(DESIGN_TOP)_raw.lef
}

# ------------------------------------------------------------------------------
# Arcs between two outputs of a cell
# ------------------------------------------------------------------------------

# The model writer takes no path through an arc that starts at a cell's output
# (the full adder's CON to SN), though its slews count that arc. A port whose
# worst path takes one got an optimistic arc (12.4 ps at llr1_ready, SS). Each
# port is timed below twice, the second time with those paths false, and the
# model's tables of that port, clock and edge move by the difference. False
# paths, unlike disabled arcs, leave every slew as the writer had it.
set masters {}
foreach lib_cell [get_lib_cells */*] {
    foreach arc_set [get_timing_edges -of_objects $lib_cell] {
        if {[get_property [$arc_set from] direction] eq "output"} {
            dict lappend masters [get_name $lib_cell] [get_name [$arc_set from]] [get_name [$arc_set to]]
        }
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}

# Setup and hold as the model counts them (data delay and check less or plus
# the capture latency, input delay 0 on the capturing clock), and the latest
# and earliest arrival of each output edge, output delay 0 on the launching
# clock. These delays oust the port budgets, which the model leaves out too.
proc port_timing {} {
    set found {}
    foreach clock [all_clocks] {
        set pin [get_full_name [lindex [get_property $clock sources] 0]]
        set_input_delay 0 -clock $clock $::data_inputs
        foreach port $::data_inputs {
            foreach edge {rise fall} {
                foreach {kind check} {setup max hold min} {
                    set end [lindex [find_timing_paths -${edge}_from $port -to $clock -path_delay $check -group_path_count 1] 0]
                    if {$end eq "" || ![$end is_check]} continue
                    set data [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set value [expr {$kind eq "setup" ? $data + [$end margin] - $latency : $latency + [$end margin] - $data}]
                    dict set found [list [get_full_name $port] $pin $kind $edge] $value
                }
            }
        }
        unset_input_delay -clock $clock $::data_inputs

        set_output_delay 0 -clock $clock [all_outputs]
        foreach edge {rise fall} {
            foreach {kind check} {late max early min} {
                foreach end [find_timing_paths -from $clock -${edge}_to [all_outputs] -path_delay $check \
                                 -group_path_count 100000 -endpoint_path_count 1] {
                    dict set found [list [get_full_name [$end pin]] $pin $kind $edge] [$end data_arrival_time]
                }
            }
        }
        unset_output_delay -clock $clock [all_outputs]
    }
    return $found
}

set with_arcs [port_timing]
set cut 0
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {![dict exists $masters $master]} continue
    set name [get_full_name $instance]
    foreach {from to} [dict get $masters $master] {
        set_false_path -through [get_pins $name/$from] -through [get_pins $name/$to]
    }
    incr cut
}
set without_arcs [port_timing]

set shifts {}
dict for {key value} $with_arcs {
    if {![dict exists $without_arcs $key]} {
        error "views: $key is timed only through arcs between outputs"
    }
    set difference [sta::time_sta_ui [expr {$value - [dict get $without_arcs $key]}]]
    if {abs($difference) >= 0.005} {
        dict set shifts $key $difference
    }
}

# ------------------------------------------------------------------------------
# Shift of the model's tables
# ------------------------------------------------------------------------------

proc shift_values {line shift} {
    set parts [split $line \"]
    for {set index 1} {$index < [llength $parts]} {incr index 2} {
        set values [lmap value [split [lindex $parts $index] ,] {
            string trimright [string trimright [format %.2f [expr {$value + $shift}]] 0] .
        }]
        lset parts $index [join $values ,]
    }
    return [join $parts \"]
}

# A timing group is read whole, then its tables move by the shift of its
# port, related clock pin, kind and edge.
proc shift_group {pin lines shifts} {
    set text [join $lines \n]
    if {![regexp {related_pin : "([^"]+)"} $text -> related] || ![regexp {timing_type : (\w+)} $text -> type]} {
        return [list $lines 0]
    }
    switch -glob $type {
        setup_* { set kind setup }
        hold_*  { set kind hold }
        rising_edge - falling_edge {
            set kind [expr {[string match "*sdf_cond*" $text] ? "early" : "late"}]
        }
        default { return [list $lines 0] }
    }
    set shifted 0
    set shift ""
    set result {}
    foreach line $lines {
        if {[regexp {^\s*(rise|fall)_constraint\(|^\s*cell_(rise|fall)\(} $line -> constraint delay]} {
            set key [list $pin $related $kind "$constraint$delay"]
            set shift [expr {[dict exists $shifts $key] ? [dict get $shifts $key] : ""}]
            if {$shift ne ""} {
                incr shifted
            }
        } elseif {[regexp {^\s*\}} $line]} {
            set shift ""
        } elseif {$shift ne "" && [string first \" $line] >= 0} {
            set line [shift_values $line $shift]
        }
        lappend result $line
    }
    return [list $result $shifted]
}

set handle [open $model]
set lines [split [read $handle] \n]
close $handle
set pin ""
set group {}
set depth 0
set shifted 0
set result {}
foreach line $lines {
    if {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    }
    if {$depth == 0 && ![regexp {^\s*timing\(\)\s*\{} $line]} {
        lappend result $line
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$depth == 0} {
        lassign [shift_group $pin $group $shifts] group count
        lappend result {*}$group
        incr shifted $count
        set group {}
    }
}
if {$shifted != [dict size $shifts]} {
    error "views: [dict size $shifts] shifts found, $shifted tables shifted in $model"
}
set handle [open $model w]
puts -nonewline $handle [join $result \n]
close $handle

set report [open $reports/views_${corner}_shifts.rpt w]
puts $report [format "%-18s %-8s %-6s %-5s %10s" Port Clock Kind Edge "Shift (ps)"]
foreach key [lsort -index 0 [dict keys $shifts]] {
    puts $report [format "%-18s %-8s %-6s %-5s %10.2f" {*}$key [dict get $shifts $key]]
}
close $report
puts "views: $cut cells with arcs between outputs, [dict size $shifts] tables shifted"
