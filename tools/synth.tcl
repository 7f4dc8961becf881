# Run as: gatesyn tools/synth.tcl, with the settings in the environment (see tools.mk).
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# LIBRARIES
# Standard cells first, since the first library sets the units, then macros and blocks.
set dont_use [regexp -all -inline {\S+} $::env(SYNTH_DONT_USE)]
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty -dont_use $dont_use $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef $lef
}

# SOURCES
set blackbox_args {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackbox_args -blackbox $module
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE_DIR) {*}$blackbox_args {*}$::env(SYNTH_RTL)

# REGISTERS
# Every register of the text keeps its own flop under its own name, and never its complement,
# so that the scan chains, the equivalence proof and the sign-off's register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
# Functional mode, with the test controls held low: the scan paths come only with the swap.
set ::scan_paths_free 0
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated kit cells (clock gates, clock muxes) stay as written, enabled or not.
foreach pattern $::env(SYNTH_KEEP_CELLS) {
  set cells [get_cells -hierarchical $pattern]
  if {[llength $cells] > 0} {
    set_dont_touch $cells
  }
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
