# ------------------------------------------------------------------------------
# synth.tcl  Synthesis of the sdm block
# ------------------------------------------------------------------------------

set top     $::env(DESIGN_TOP)
set results $::env(SYNTH_RESULTS)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the units (ps, fF), so the SRAM views come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers as written. Choices whose arms agree stay gates where the cells
# would otherwise give x after power-up that the RTL does not.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $top $::env(RTL_SOURCES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers. A zero
# network latency keeps the estimate from charging the tree's depth to ports.
set_clock_latency 0 [all_clocks]

# The clock gates are instantiated in RTL and stay as they are.
set_dont_touch [get_cells -hierarchical *u_icg]

# Build
synthesize -effort high -stages $results/synth_stages

write_netlist $results/1_synth.v
write_register_record $results/1_synth.registers.tsv
report_results        > $reports/synth_results.rpt
report_cell_usage     > $reports/synth_cells.rpt
report_estimate       > $reports/synth_estimate.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
