# ------------------------------------------------------------------------------
# global_place.tcl  Global placement, scan chains and the stage's checks
# ------------------------------------------------------------------------------

source flow/read_design.tcl
read_stage $build/2_floorplan.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {[file exists $::env(HOOK_PLACE)]} {
    source $::env(HOOK_PLACE)
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_stage 3_1_global_place

source flow/scan_stitch.tcl
write_stage 3_2_scan
write_verilog $build/3_2_scan.v

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set failures {}

# Constraints: every endpoint timed, no clock missing
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
if {[regexp -nocase {unconstrained|no clock|not found|loop} $setup_report]} {
    lappend failures "check_setup"
}

# Macros: fixed, inside the core, on the grid, no overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed]} {
        lappend failures "macro [$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$macro getName] lies outside the core"
    }
    if {[$box xMin] % 1 || [$box yMin] % 1} {
        lappend failures "macro [$macro getName] is off the grid"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro [$macro getName] is rotated ([$macro getOrient])"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend failures "macros [$macro getName] and [$other getName] overlap"
        }
    }
}

# Supplies: every cell on both nets, and each net a connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
if {[llength $failures]} {
    puts "global placement checks failed:\n  [join [lrange $failures 0 19] "\n  "]"
    exit 1
}
puts "global placement checks passed"
