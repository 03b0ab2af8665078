# ------------------------------------------------------------------------------
# read_design.tcl  Kit views and settings for the layout stages
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The first library sets the units (ps, fF), so the SRAM views come last.
# A stage that sets timing_corners (ss, ff, tt) reads each as a corner of its
# own, so that repair sees setup at the slow corner and hold at both.
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib $::env(LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIBS_SS) {
        read_liberty $lib
    }
}

set build $::env(BUILD)
set reports $::env(REPORTS)

# A constraint that names nothing is only a warning to the timer, so the
# messages of read_sdc are caught and such a warning stops the stage.
proc read_constraints {} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $::env(FLOW_SDC)} error]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
        error $error
    }
    set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "constraints that match nothing:\n[join $unmatched \n]"
    }
}

# The floorplan stage reads the constraints after the scan swap, which renames
# no register but replaces every flop that they name.
proc read_stage {input {constraints 1}} {
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_verilog $input
        link_design $::env(DESIGN_TOP)
    }
    if {$constraints} {
        read_constraints
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc write_stage {name} {
    write_db  $::build/$name.odb
    write_def $::build/$name.def
}

# Hold delay on the sample valid and tag pins would also slow the bitmap row
# compare and the gate enables, which are timed against the bitmaps' early
# clock. Their pin nets are held while timing is repaired, so hold delay goes
# behind the input buffers, in front of the SRAM and register pins that need
# it alone.
proc repair_setup_and_hold {} {
    set ports [get_ports $::env(BITMAP_TAG_PORTS)]
    set nets [get_nets -of_objects $ports]
    puts "timing repair keeps the [llength $nets] nets of [llength $ports] tag pins as they are"
    set_dont_touch $nets
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    unset_dont_touch $nets
}
