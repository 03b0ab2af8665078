# ------------------------------------------------------------------------------
# check_views_block.tcl  Port timing of the routed block at one corner
# ------------------------------------------------------------------------------

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS VIEW_CORNER VIEW_NETLIST VIEW_SPEF VIEW_SDC BLOCK_TSV DESIGN_TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 2
    }
}
set corner $::env(VIEW_CORNER)
set libs_name LIBS_[string toupper $corner]
if {![info exists ::env($libs_name)]} {
    puts "FAIL $libs_name is not set"
    exit 2
}
foreach file [list $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
    if {![file exists $file]} {
        puts "FAIL no file $file"
        exit 2
    }
}
set_thread_count 4

# Kit and block
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env($libs_name) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
if {[catch {link_design $::env(DESIGN_TOP)} message]} {
    puts "FAIL link: $message"
    exit 1
}
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Constraints as the timing model sees them
# ------------------------------------------------------------------------------

# The model drops port budgets, exceptions and clock uncertainty, and is
# written without the input driver. Only the commands below, and the periods
# that the clocks take, are taken from the mode's files, so that the figures
# here are counted the same way.
set model_commands {create_clock set_case_analysis set_load}

proc source_model_lines {file commands} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        set words [string trim $command]
        set command ""
        if {$words eq "" || [string index $words 0] eq "#"} continue
        set name [lindex [regexp -inline {^\S+} $words] 0]
        if {$name eq "source" && [string match constraints/* [lindex $words 1]]} {
            source_model_lines [lindex $words 1] $commands
        } elseif {$name in $commands || ($name eq "set" && [string match period(* [lindex $words 1]])} {
            uplevel #0 $words
        }
    }
}
source_model_lines $::env(VIEW_SDC) $model_commands
set_propagated_clock [all_clocks]

# The model is written without on-chip variation (flow/views.tcl).
unset_timing_derate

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

set out [open $::env(BLOCK_TSV) w]
puts $out "# corner $corner: no derates, propagated clocks, no uncertainty, no input driver, budgets zero"
puts $out [join {kind edge port clock value endpoint} \t]
set rows 0

proc put_row {kind edge port clock value {endpoint ""}} {
    puts $::out [join [list $kind $edge $port $clock [format %.2f $value] $endpoint] \t]
    incr ::rows
}

# ------------------------------------------------------------------------------
# Inputs: setup and hold at the port
# ------------------------------------------------------------------------------

# Each clock launches the inputs in turn, so that every path starts at 0.
# Setup: data delay plus setup time less the capture latency.
# Hold: capture latency plus hold time less the data delay.
# The model has a table for each edge of the input, so each edge is timed on
# its own.
foreach clock {clk cfg_clk} {
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {kind check} {setup max hold min} {
                set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $check -group_path_count 1]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                if {![$end is_check]} continue
                set delay [$end data_arrival_time]
                set latency [$end target_clk_delay]
                set margin [$end margin]
                set value [expr {$kind eq "setup" ? $delay + $margin - $latency : $latency + $margin - $delay}]
                put_row $kind $edge $name $clock [sta::time_sta_ui $value] [get_full_name [$end pin]]
            }
        }
    }
    unset_input_delay -clock $clock $data_inputs
}

# ------------------------------------------------------------------------------
# Outputs: clock to output
# ------------------------------------------------------------------------------

# Unconstrained paths start at the first rising edge, at time 0. Each edge of
# every output comes from one search.
foreach clock {clk cfg_clk} {
    foreach edge {rise fall} {
        foreach {kind check} {output_max max output_min min} {
            foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to [all_outputs] -unconstrained \
                             -path_delay $check -group_path_count 100000 -endpoint_path_count 1] {
                set start [get_full_name [[[$end path] start_path] pin]]
                put_row $kind $edge [get_full_name [$end pin]] $clock [sta::time_sta_ui [$end data_arrival_time]] $start
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

# Every edge-triggered clock pin, SRAMs included
foreach clock {clk cfg_clk} {
    set early ""
    set late ""
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set low [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        if {![string is double -strict $low] || ![string is double -strict $high]} continue
        if {$early eq "" || $low < $early} { set early $low }
        if {$late eq "" || $high > $late} { set late $high }
    }
    if {$early ne ""} {
        put_row insertion_min rise $clock $clock $early
        put_row insertion_max rise $clock $clock $late
    }
}

puts $out "# end $rows"
close $out

if {!$rows} {
    puts "FAIL no port timing found"
    exit 1
}
puts "wrote $rows figures to $::env(BLOCK_TSV)"
