# Fillers and the final layout

source flow/common_cts.tcl
open_corners $::env(FINAL_START)

# fill the rows
filler_placement $::env(FILL_CELLS)
check_supplies
check_placement -verbose

# Report on extracted wires. The constraints come after the wires, so that
# the port budgets count from the routed clock arrival.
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
report_units $::reports/13_timing_by_unit.txt
report_design_area

save_stage 13_final
write_def $::build/final.def
write_verilog $::build/final.v
write_abstract_lef -bloat_occupied_layers $::build/final.lef
