# Synthesis of pucch_det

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

# build
puts "synth: synthesizing"
synthesize -stages $results/stages

# report
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv

# write
write_netlist $results/synth.v
puts "synth: wrote $results/synth.v"
