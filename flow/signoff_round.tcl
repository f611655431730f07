# Repair round on sign-off's parasitics

source flow/common_cts.tcl
set round $::env(ROUND)
open_corners $::env(ROUND_START)

# Time on the wires that sign-off extracted from the layout before the
# round, whose setup the flow's own extraction reads about 15 ps worse. The
# constraints come after the wires, as in every stage behind the tree.
read_spef -corner slow $::env(ROUND_SPEF_SLOW)
read_spef -corner fast $::env(ROUND_SPEF_FAST)
read_tree_constraints
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
report_corners ${round}_start

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Delay the clock of registers that miss the setup margin where their own
# output paths have twice the shortfall in hand. After routing the sdft
# rotation registers were clocked about 105 ps before the difference
# registers that feed them, and no repair of the logic moved those paths
# past +19 ps on sign-off's wires (run r19). A buffer on their clock pins
# moves slack from the paths behind them to the paths ahead.
with_output_to_variable ends {
  report_checks -path_delay max -corner slow -group_path_count 1000 -slack_max $::env(ROUND_SETUP_MARGIN) -format end
}
set skewed {}
foreach line [split $ends "\n"] {
  if {![regexp {^(\S+)/D\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> flop slack]} {
    continue
  }
  set flop [get_cells [string map {\\ {}} $flop]]
  with_output_to_variable text {report_checks -path_delay max -corner slow -from $flop -format slack_only}
  set ahead [lindex [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] end]
  set shortfall [expr {$::env(ROUND_SETUP_MARGIN) - $slack}]
  if {$ahead eq "" || $ahead - 2 * $shortfall < $::env(ROUND_SETUP_MARGIN)} {
    continue
  }
  set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
  dict lappend skewed [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
set index 0
dict for {net pins} $skewed {
  insert_buffer -load_pins $pins -buffer_cell $::env(ROUND_SKEW_BUFFER) \
    -buffer_name ${round}_skew_$index -net_name ${round}_skew_$index
  incr index
}
puts "$round: delayed the clock of [tcl::mathop::+ 0 {*}[lmap pins [dict values $skewed] {llength $pins}]] registers on $index clock nets"

# repair hold, functional and scan_en
allow_hold_cells
repair_timing -hold -hold_margin $::env(ROUND_HOLD_MARGIN) -skip_cell_moves -skip_placing_again
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ROUND_HOLD_MARGIN) {*}$::env(SCAN_ENABLE_REPAIR_ARGS) \
  -skip_cell_moves -skip_placing_again

# Give each scan enable pin under its margin a delay cell of its own. The
# repair above passes over the ends that already meet hold, some of which
# stood at +2.9 ps at FF in release 1.1.
set hold_cell [lindex [lsort -unique [lmap cell [get_lib_cells $::env(HOLD_CELLS)] {get_name $cell}]] 0]
with_output_to_variable ends {
  report_checks -path_delay min -from [get_ports scan_en] -group_path_count 2000 -format end
}
set padded 0
foreach line [split $ends "\n"] {
  if {![regexp {^(\S+/SE) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(} $line -> pin slack]} {
    continue
  }
  if {$slack >= $::env(ROUND_SCAN_ENABLE_MARGIN)} {
    continue
  }
  insert_buffer -load_pins [get_pins [string map {\\ {}} $pin]] -buffer_cell [lindex [split $hold_cell /] end] \
    -buffer_name scan_enable_hold -net_name scan_enable_hold
  incr padded
}
puts "$round: padded $padded scan enable pins under $::env(ROUND_SCAN_ENABLE_MARGIN) ps"
set_case_analysis 0 [get_ports scan_en]

# Repair setup with every transform, then by threshold swaps. Sizing and
# swaps alone left the sdft rotation paths at +19 ps against the 30 ps
# margin (run r19).
source $::env(ROUND_HOOK)
repair_timing -setup -setup_margin $::env(ROUND_SETUP_MARGIN) -skip_placing_again
repair_timing -setup -setup_margin $::env(ROUND_SETUP_MARGIN) -sequence vt_swap -skip_placing_again
detailed_placement
check_placement -verbose

# Take the wires off every net of a new, resized or moved cell.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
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
puts "$round: changed $changed cells, [dict size $touched] nets routed again"
global_route -end_incremental -guide_file $::build/$round.guide

# route the touched nets
detailed_route \
  -output_drc $::reports/12_${round}_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) \
  -top_routing_layer $::env(MAX_SIGNAL_LAYER)
set violations [count_violations $::reports/12_${round}_drc.rpt]
puts "$round: $violations routing violations"
set antennas [check_antennas -report_file $::reports/12_${round}_antenna.rpt]
puts "$round: $antennas antenna violations"

# report on the flow's own extraction
extract_routed $::build/12_$round.spef
set report $::reports/12_${round}_timing.txt
report_corners $round
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 10 >> $report

check_supplies
save_stage 12_$round
write_def $::build/12_$round.def
