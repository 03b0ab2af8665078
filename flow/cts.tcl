# ------------------------------------------------------------------------------
# cts.tcl  Clock trees, timing repair and hold at both corners
# ------------------------------------------------------------------------------

set timing_corners {ss ff}
source flow/read_design.tcl
source flow/report_timing.tcl
read_stage $build/3_3_place.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set cts_options {}
foreach hook [list $::env(HOOK_PLACE) $::env(HOOK_CTS)] {
    if {[file exists $hook]} {
        source $hook
    }
}

# The platform's clock wire values are over twice those of M5, where the
# trunk runs, and would overstate the insertion delay.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

source flow/macro_clocks.tcl
set detached [detach_macro_gates]

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) {*}$cts_options

# A clock with few registers can be left without a buffer at its port.
set block [ord::get_db_block]
foreach port {clk cfg_clk} {
    set net [[$block findBTerm $port] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) \
            -buffer_name ${port}_root -net_name ${port}_root
        puts "clock $port had no tree: root buffer added"
    }
}
detailed_placement

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
attach_macro_gates $detached
report_stage_timing cts_tree

repair_setup_and_hold
detailed_placement
check_placement -verbose
global_connect

write_stage 4_cts

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing cts
