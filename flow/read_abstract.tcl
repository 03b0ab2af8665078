# ------------------------------------------------------------------------------
# read_abstract.tcl  Abstract read back beside the kit's LEFs
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(ABSTRACT_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
if {$master eq "NULL"} {
    puts "FAIL no macro $::env(DESIGN_TOP) in $::env(ABSTRACT_LEF)"
    exit 1
}

# Obstruction boxes and design rule widths by layer
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set boxes {}
set widths {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr boxes $layer
    if {[$box getDesignRuleWidth] > 0} {
        dict set widths $layer [expr {double([$box getDesignRuleWidth]) / $units}]
    }
}
set counts {}
dict for {layer count} $boxes {
    lappend counts "$layer $count"
}
set rules {}
dict for {layer width} $widths {
    lappend rules "$layer $width"
}
puts [format "abstract %s: %s, %.3f by %.3f um, %d pins, obstructions %s" $::env(ABSTRACT_LEF) [$master getName] \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
    [llength [$master getMTerms]] [join $counts ", "]]
puts "abstract design rule widths (um): [join $rules {, }]"
