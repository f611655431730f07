# Final files of the metal-only ECO

source flow/common_cts.tcl

# open the spliced layout with both corners
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
  set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
}
read_def $::build/eco.def

# The fillers stay as release 2.0 placed them, so only the supplies and the
# placement are checked here.
check_supplies
check_placement -verbose

# report on extracted wires
extract_routed $::build/final.spef
read_tree_constraints
set report $::reports/13_final_timing.txt
report_corners final
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 10 >> $report

# report the paths into the used flop and the read data registers
set ends [get_pins {u_cfg_regs.cfg_rdata*/D}]
set file [open $::build/eco_used_spares.txt]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 1] eq "flop"} {
    lappend ends {*}[get_pins [lindex $line 0]/D]
  }
}
close $file
set report $::reports/13_eco_paths.txt
report_checks -path_delay max -to $ends -group_path_count 40 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -to $ends -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -to $ends -group_path_count 3 >> $report
report_checks -path_delay min -to $ends -group_path_count 3 >> $report
report_design_area

save_stage 13_final
write_def $::build/final.def
write_verilog $::build/final.v
write_abstract_lef -bloat_occupied_layers $::build/final.lef
