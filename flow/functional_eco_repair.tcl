# Repair round of the functional ECO on sign-off's parasitics

source flow/common_cts.tcl
set round $::env(ECO_ROUND)
set start $::env(ECO_ROUND_START)
open_corners $start

# Time on the wires that sign-off extracted from the last round's layout,
# so that the repair sees the hold that sign-off sees. The constraints come
# after the wires, as in every stage behind the clock tree.
read_spef -corner slow $::env(ECO_ROUND_SPEF)
read_spef -corner fast $::env(ECO_ROUND_SPEF)
read_tree_constraints
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
report_corners functional_eco_round_${round}_start

set block [ord::get_db_block]

# Hold every cell of the start as it is. Only the ECO's cells and the
# repair's own buffers may change.
set file [open $::env(ECO_OLD_CELLS)]
set old_cells [split [string trim [read $file]] "\n"]
close $file
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set held 0
foreach name $old_cells {
  if {[$block findInst $name] ne "NULL"} {
    incr held
  }
}

# Repair hold, then the scan_en ends as the shift mode times them, then
# setup, with every cell of the start held: the repair buffers nets and
# sizes the ECO's own cells. A last setup pass may swap any cell to the
# other threshold voltage, whose cells have the same footprint, so that no
# cell of the start moves or goes.
proc hold_old_cells {value} {
  foreach name $::old_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $value
    }
  }
}
global_route -start_incremental
allow_hold_cells
hold_old_cells 1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(SCAN_ENABLE_REPAIR_ARGS) \
  -skip_cell_moves -skip_placing_again

# That repair leaves the scan enables that meet hold under the margin as
# they are, and three of them stood at +2.9 ps at FF in release 1.1. Give
# each scan enable pin under the margin one delay cell of its own.
set hold_cell [lindex [lsort -unique [lmap cell [get_lib_cells $::env(HOLD_CELLS)] {get_name $cell}]] 0]
with_output_to_variable ends {
  report_checks -path_delay min -from [get_ports scan_en] -group_path_count 2000 -format end
}
set padded 0
foreach line [split $ends "\n"] {
  if {![regexp {^(\S+/SE) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(} $line -> pin slack]} {
    continue
  }
  if {$slack >= $::env(ECO_HOLD_MARGIN)} {
    continue
  }
  set load [get_pins [string map {\\ {}} $pin]]
  set flop [$block findInst [get_full_name [get_cells -of_objects $load]]]
  $flop setDoNotTouch 0
  insert_buffer -load_pins $load -buffer_cell [lindex [split $hold_cell /] end] \
    -buffer_name scan_enable_hold -net_name scan_enable_hold
  $flop setDoNotTouch 1
  incr padded
}
puts "functional eco: round $round padded $padded scan enable pins under the hold margin"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_cell_moves -skip_placing_again
report_corners functional_eco_round_${round}_own_cells
hold_old_cells 0
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_placing_again

# The repair places the cells that it touches again. Put every cell of
# the start back where it stood, which its footprint still fits, and
# legalize what the repair added with those cells locked.
set restored 0
foreach name $old_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set location [lindex [dict get $before $name] 1]
  if {[$inst getLocation] ne $location} {
    $inst setLocation {*}$location
    incr restored
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "functional eco: round $round put $restored cells of the start back where they stood"
puts "functional eco: round $round holds $held cells of the start in place"
detailed_placement
foreach name $old_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moved 0
foreach name $old_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "functional eco: round $round moved $moved cells of the start"
}

# Take the wires off every net of a new, resized or moved cell.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
if {$changed == 0} {
  puts "functional eco: round $round finds nothing to change"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "functional eco: round $round changed $changed cells, [dict size $touched] nets routed again"
global_route -end_incremental -guide_file $::build/functional_eco_$round.guide
detailed_route \
  -output_drc $::reports/12_${round}_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) \
  -top_routing_layer $::env(MAX_SIGNAL_LAYER)
set violations [count_violations $::reports/12_${round}_drc.rpt]
puts "functional eco: round $round, $violations routing violations"
set antennas [check_antennas -report_file $::reports/12_${round}_antenna.rpt]
puts "functional eco: round $round, $antennas antenna violations"

# report on the flow's own extraction
extract_routed $::build/12_$round.spef
set report $::reports/12_${round}_timing.txt
report_corners functional_eco_round_$round
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 10 >> $report

check_supplies
save_stage 12_$round
write_def $::build/12_$round.def
