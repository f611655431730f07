# Detailed placement

source flow/common.tcl
open_stage 6_stitch
read_constraints
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# Buffer the scan enable, which case analysis holds, and the chain nets.
# The router's option for ports under case analysis comes from the tool
# settings.
estimate_parasitics -placement
repair_design {*}$::env(PORT_REPAIR_ARGS)

# repair setup, then legalize
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# report
set report $::reports/7_detail_place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
puts "detail_place: [string map {"\n" ", "} [string trim [with_output_to_variable text {report_worst_slack -max; report_tns; report_worst_slack -min}; set text]]]"

report_units $::reports/7_timing_by_unit.txt

check_supplies
save_stage 7_detail_place
write_def $::build/7_detail_place.def
write_verilog $::build/7_detail_place.v
