# ------------------------------------------------------------------------------
# top_drc.tcl  Routed two-instance top checked in OpenROAD
# ------------------------------------------------------------------------------

foreach name {TECH_LEF TOP_LEF TOP_DEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL no file for $name"
        exit 2
    }
}
if {![info exists ::env(TOP_DRC)]} {
    puts "FAIL TOP_DRC is not set"
    exit 2
}
read_lef $::env(TECH_LEF)
read_lef $::env(TOP_LEF)
read_def $::env(TOP_DEF)
drt::check_drc -output_file $::env(TOP_DRC)
