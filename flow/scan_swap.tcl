# ------------------------------------------------------------------------------
# scan_swap.tcl  Every flop replaced by its scan twin
# ------------------------------------------------------------------------------

# The twins keep D, CLK and QN, so the data polarity is unchanged. SE goes to
# scan_en now, and SI stays open until the chains are stitched by location.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    dict set twin $plain $scan
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> stem flavor]} continue
    if {![dict exists $twin $stem]} continue
    set master [[ord::get_db] findMaster "[dict get $twin $stem]_ASAP7_75t_$flavor"]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops swapped: $swapped"

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
