# Timing repair behind the clock tree

source flow/common_cts.tcl
source flow/sram_clock.tcl
source flow/port_clock.tcl
open_corners 8_cts
read_tree_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)
estimate_parasitics -placement

# set each SRAM clock branch to its clock's mean register latency
set reach [expr {round($::env(SRAM_CLOCK_REACH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
tune_sram_clocks $::env(SRAM_CLOCK_BUFFERS) $reach $::env(SRAM_CLOCK_TOLERANCE)

# bring each port register near its clock's mean latency
set reach [expr {round($::env(PORT_CLOCK_REACH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
tune_port_clocks $reach $::env(PORT_CLOCK_TOLERANCE)

# Keep the spare flops at their island size from here on. They take no
# dont_touch before the tree is built, because that stops the tree builder,
# and the repair once widened one to drive its scan hop.
set_dont_touch [get_cells spare_*_flop_*]

# repair setup, then hold at both corners
report_corners cts_repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
allow_hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
set report $::reports/9_cts_timing.txt
report_corners cts_repair
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 10 >> $report
report_units $::reports/9_timing_by_unit.txt

check_supplies
save_stage 9_cts_repair
write_def $::build/9_cts_repair.def
write_verilog $::build/9_cts_repair.v
