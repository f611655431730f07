# Synthesis for the functional ECO

set results $env(SYNTH_RESULTS)
set reports $env(SYNTH_REPORTS)
file mkdir $results $reports

# slow corner cells first, since the first file sets the units, then the macros
puts "synth: reading [llength $env(SLOW_LIBS)] cell libraries and [llength $env(MACRO_LIBS)] macro views"
read_liberty {*}$env(SLOW_LIBS)
read_liberty {*}$env(MACRO_LIBS)
read_lef $env(TECH_LEF)
read_lef {*}$env(CELL_LEFS)
read_lef {*}$env(MACRO_LEFS)
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $env(FLOW_THREADS)

# keep registers one to one with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the RTL
puts "synth: reading [llength $env(RTL_FILES)] RTL files, top $env(DESIGN_TOP)"
read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(FUNC_SDC)

# Build the operators as the database's synthesis built them, so that the
# logic that the change leaves alone maps to the same cells and the final
# netlist can be proved against this one.
set options [list -stages $results/stages]
if {[info exists env(SYNTH_LIKE)]} {
  puts "synth: building like $env(SYNTH_LIKE)"
  lappend options -like $env(SYNTH_LIKE)
}
puts "synth: synthesizing"
synthesize {*}$options

# report
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
if {[info exists env(SYNTH_CHOICES)]} {
  report_choices > $env(SYNTH_CHOICES)
  puts "synth: wrote the choices of this build to $env(SYNTH_CHOICES)"
}

# write
write_netlist $results/synth.v
puts "synth: wrote $results/synth.v"
