# ------------------------------------------------------------------------------
# final.tcl  Fill, final database, netlist and extracted timing
# ------------------------------------------------------------------------------

set timing_corners {ss ff}
source flow/read_design.tcl
source flow/report_timing.tcl
set ::clock_tree_built 1
read_stage $build/$::env(FINAL_SOURCE).odb
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Every gap in the rows gets a filler, so the wells and rails run unbroken.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set block [ord::get_db_block]
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows_open 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $spans [$box yMin]]} {
        foreach span [dict get $spans [$box yMin]] {
            lassign $span x0 x1
            if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
                incr covered [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            }
        }
    }
    if {$covered < [$box dx]} {
        incr rows_open
    }
}
puts "rows with a gap after fill: $rows_open"
if {$rows_open} {
    error "$rows_open rows are not filled"
}

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_stage 6_final
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/6_final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

time_extracted $build/6_final.spef
report_stage_timing final
