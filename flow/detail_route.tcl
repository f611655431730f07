# Detailed routing

source flow/common_cts.tcl
open_corners 10_global_route
read_tree_constraints
read_guides $::build/route.guide

# Route within a limit of iterations, so that a run that does not
# converge stops with its violations reported.
detailed_route \
  -output_drc $::reports/11_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) \
  -top_routing_layer $::env(MAX_SIGNAL_LAYER)
set violations [count_violations $::reports/11_route_drc.rpt]
puts "detail_route: $violations routing violations"

# Rip up the nets that the router's report names and route them again, a
# few rounds at most. Pins of the table SRAM next to its own supply pins can
# leave a handful of line-end faults that a new start on those nets clears.
set block [ord::get_db_block]
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  set file [open $::reports/11_route_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:[^\s]+} [read $file]]]
  close $file
  set ripped 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  detailed_route \
    -output_drc $::reports/11_route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) \
    -top_routing_layer $::env(MAX_SIGNAL_LAYER)
  set violations [count_violations $::reports/11_route_drc.rpt]
  puts "detail_route: round $round, $ripped nets routed again, $violations routing violations"
}

# check antennas and the wiring
set antennas [check_antennas -report_file $::reports/11_antenna.rpt]
puts "detail_route: $antennas antenna violations"
if {$::env(WIRING_HOOK) ne ""} {
  source $::env(WIRING_HOOK)
}

# time on extracted wires
extract_routed $::build/11_detail_route.spef
set report $::reports/11_detail_route_timing.txt
report_corners detail_route
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 10 >> $report

save_stage 11_detail_route
