# ------------------------------------------------------------------------------
# read_layout.tcl  Kit views, a layout and its constraints at SS
# ------------------------------------------------------------------------------

# A missing view or an unread constraint stops the check.
foreach name {TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SS PLATFORM_DIR CHECK_LAYOUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 2
    }
}
if {![file exists $::env(CHECK_LAYOUT)]} {
    puts "FAIL no layout $::env(CHECK_LAYOUT)"
    exit 2
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}

# The router's databases are passed on as DEF.
read_def $::env(CHECK_LAYOUT)

set check_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
utl::redirectStringBegin
set failed [catch {read_sdc $check_sdc} message]
set sdc_messages [utl::redirectStringEnd]
if {$failed || [regexp -line {^.*(not found|does nothing).*$} $sdc_messages unmatched]} {
    puts "FAIL constraints $check_sdc: [expr {$failed ? $message : $unmatched}]"
    exit 2
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# A routed layout is timed on its extracted wires, which the flow writes
# beside the DEF; a placed one on the placement estimate.
set extracted [file rootname $::env(CHECK_LAYOUT)].spef
if {[file exists $extracted]} {
    read_spef $extracted
    puts "parasitics: extracted, $extracted"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}
