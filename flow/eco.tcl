# Hold and slew fixes on the routed design

source flow/common_cts.tcl
open_corners 11_detail_route

# Read the wires before the constraints, so that the port budgets count
# from the routed clock arrival, as sign-off counts them.
read_spef $::build/11_detail_route.spef
read_tree_constraints
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
report_corners eco

set block [ord::get_db_block]

# Note each cell's master and place, to find what the repair touches.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}
set before [cell_states]

# Buffer scan_en at its port. It switches in shift, where every switching
# port needs a buffer in front of its logic, and the placement stage's port
# buffering leaves it out, since the functional constraints hold it by case
# analysis. Its sinks move behind the buffer, which repair must keep.
set port_location [lrange [[$block findBTerm scan_en] getFirstPinLocation] 1 2]
set units [$block getDbUnitsPerMicron]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_enable_input \
  -net_name scan_enable_port -location [lmap value $port_location {expr {$value / double($units)}}]
set port_loads [lmap term [[$block findNet scan_en] getITerms] {$term getInst}]
if {[llength $port_loads] != 1 || ![string match BUF* [[[lindex $port_loads 0] getMaster] getName]]} {
  error "eco: scan_en drives [llength $port_loads] cells behind its port, not one buffer"
}
[lindex $port_loads 0] setDoNotTouch 1
puts "eco: scan_en buffered at its port by [[lindex $port_loads 0] getName]"

# Repair slew, capacitance and hold on the extracted wires. The timer
# leaves the slew of a net that case analysis holds untimed, so scan_en is
# released while the design is repaired: on run r11 four pins of its tree
# stood at 322 ps against the 320 ps limit, which the flow never saw. Slew
# and capacitance keep 10% in hand for sign-off's heavier extraction.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
allow_hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Repair hold from scan_en as the shift mode times it. Its input delay may
# be 0, and with the case analysis released the functional constraints give
# its paths the same hold checks as the shift mode. The SRAM enables and the
# scan enables on short branches of its tree missed hold by up to 105 ps at
# FF on run r13. Only the ends that miss the margin are repaired, because
# with scan_en released every functional end is timed too, and padding them
# all took 19,899 buffers and 13 ps of setup on run r14.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(SCAN_ENABLE_REPAIR_ARGS)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Take the wires off every net of a new, resized or moved cell, so that the
# router connects them afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -guide_file $::build/eco.guide

# route the touched nets
detailed_route \
  -output_drc $::reports/12_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) \
  -top_routing_layer $::env(MAX_SIGNAL_LAYER)
set violations [count_violations $::reports/12_eco_drc.rpt]
puts "eco: $violations routing violations"
set antennas [check_antennas -report_file $::reports/12_antenna.rpt]
puts "eco: $antennas antenna violations"

# report
extract_routed $::build/12_eco.spef
set report $::reports/12_eco_timing.txt
report_corners eco
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 10 >> $report

check_supplies
save_stage 12_eco
write_def $::build/12_eco.def
