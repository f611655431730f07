# Global routing

source flow/common_cts.tcl
open_corners 9_cts_repair
read_tree_constraints

# layers and their capacity
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) $::env(ROUTE_ADJUSTMENT)

# route, and judge overflow before any repair
global_route -guide_file $::build/route.guide -congestion_report_file $::reports/10_congestion.rpt
estimate_parasitics -global_routing
report_corners global_route

# repair on the global routes
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
allow_hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -guide_file $::build/route.guide
estimate_parasitics -global_routing

# Check antennas. The ASAP7 technology LEF has no antenna rules, so this
# is expected to find nothing.
set antennas [check_antennas -report_file $::reports/10_antenna.rpt]
puts "global_route: $antennas antenna violations"

# report
set report $::reports/10_global_route_timing.txt
report_corners global_route
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 10 >> $report
report_units $::reports/10_timing_by_unit.txt

check_supplies
save_stage 10_global_route
