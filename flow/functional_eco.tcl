# Functional ECO on the routed database

source flow/common_cts.tcl

# The patch applies to the routed database of the frozen flow before fill,
# so that the rows still have free sites for the new cells.
set source_build $::env(ECO_SOURCE_BUILD)
set ::build_saved $::build
set ::build $source_build
open_corners $::env(ECO_SOURCE_STAGE)
set ::build $::build_saved
read_spef $source_build/$::env(ECO_SOURCE_STAGE).spef
read_tree_constraints
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
report_corners functional_eco_start

set db [ord::get_db]
set block [ord::get_db_block]

# The router follows every edit from here on.
global_route -start_incremental
set units [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH_TCL)
puts "functional eco: patch of [llength $eco_cells] cells, [llength $eco_inverters] inverters,\
  [llength $eco_endpoints] endpoints, [llength $eco_new_flops] new flops, [llength $eco_removed] cells to sweep"
if {[llength $eco_cells] == 0 && [llength $eco_endpoints] == 0} {
  error "functional eco: the patch changes nothing"
}

# Note every cell's master, place and status before the patch.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set file [open $::build/old_cells.txt w]
puts $file [join [dict keys $before] "\n"]
close $file

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "functional eco: net $name is not in the database"
  }
  return $net
}

# The database keeps the brackets of a register's name escaped, as the
# netlist gave them, so new cells are named the same way.
proc layout_name {name} {
  return [string map [list {[} {\[} {]} {\]}] $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "functional eco: cell $name is not in the database"
  }
  return $inst
}

# Flops of the patch become scan flops of the same drive and threshold, as
# the scan swap made every other flop.
proc layout_master {name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "functional eco: no master $name"
  }
  return $master
}

# create the new nets and cells
set touched {}
foreach item $eco_nets {
  set net [odb::dbNet_create $block [lindex $item 0]]
  dict set touched [$net getName] $net
}
set new_cells {}
foreach item $eco_cells {
  lassign $item name master_name
  set inst [odb::dbInst_create $block [layout_master $master_name] [layout_name $name]]
  lappend new_cells $inst
}
foreach item $eco_inverters {
  lassign $item net_name source
  set inst [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] "${net_name}_inverter"]
  [$inst findITerm A] connect [find_net $source]
  [$inst findITerm Y] connect [find_net $net_name]
  dict set touched $source [find_net $source]
  lappend new_cells $inst
}
puts "functional eco: created [llength $eco_nets] nets and [llength $new_cells] cells"

# connect the new cells
foreach item $eco_connections {
  lassign $item name pin net_name
  set term [[find_inst $name] findITerm $pin]
  if {$term eq "NULL"} {
    error "functional eco: $name has no pin $pin"
  }
  set net [find_net $net_name]
  $term connect $net
  dict set touched $net_name $net
}
puts "functional eco: made [llength $eco_connections] connections of new cells"

# move the changed pins of old cells onto their new nets
foreach item $eco_endpoints {
  lassign $item name pin net_name
  set term [[find_inst $name] findITerm $pin]
  set old_net [$term getNet]
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] $old_net
    $term disconnect
  }
  set net [find_net $net_name]
  $term connect $net
  dict set touched $net_name $net
}
puts "functional eco: moved [llength $eco_endpoints] pins of old cells onto new nets"

# Sweep the old cells that nothing reads any more. Each must drive no load
# at all by now, or the patch and the database disagree.
set swept 0
foreach item $eco_removed {
  set inst [find_inst [lindex $item 0]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $term && ![string match eco_removed_* [[$load getInst] getName]]
            && [lsearch -exact $eco_removed [list [[$load getInst] getName]]] < 0} {
          error "functional eco: [$inst getName] still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]]} {
        error "functional eco: [$inst getName] drives a port"
      }
    }
    dict set touched [$net getName] $net
  }
}
foreach item $eco_removed {
  odb::dbInst_destroy [find_inst [lindex $item 0]]
  incr swept
}
set emptied 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "functional eco: swept $swept cells and $emptied nets that nothing reads"

# Place each new cell at the mean of the old cells that it connects to,
# then again from the new cells' first places, so that a cell fed only by
# new cells lands beside them.
proc connected_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$term getSigType] eq "CLOCK"} {
      continue
    }
    # On a wide net only the driver tells where the cell belongs.
    set others [$net getITerms]
    if {[llength $others] > 40} {
      set others [lsearch -all -inline -not -exact [list [$net getFirstOutput]] NULL]
    }
    foreach other $others {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} {
        continue
      }
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    dict set placed [$inst getName] 1
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  set left 0
  foreach inst $new_cells {
    set centre [connected_centre $inst $placed]
    if {$centre eq ""} {
      incr left
      continue
    }
    $inst setLocation {*}$centre
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  puts "functional eco: placement pass $pass, $left cells without a placed neighbour"
}
if {$left} {
  error "functional eco: $left new cells connect to no placed cell"
}

# Clock each new flop from the nearest leaf net of the clock that the
# patched RTL gives it: the tree below the same clock gate or port.
proc clock_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}
set domain_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set root [clock_root $net]
  dict lappend leaves $root $net
}
proc root_port {root} {
  set inst [[ord::get_db_block] findInst $root]
  if {$inst eq "NULL"} {
    return $root
  }
  return [root_port [clock_root [[$inst findITerm CLK] getNet]]]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach item $eco_new_flops {
  lassign $item name root
  set flop [find_inst $name]
  if {![dict exists $leaves $root]} {
    error "functional eco: no old flop hangs on the clock of $root, which $name needs"
  }
  set best ""
  set best_distance 0
  foreach net [lsort -unique [dict get $leaves $root]] {
    foreach term [$net getITerms] {
      set sink [$term getInst]
      if {[$term isOutputSignal] || ![dict exists $::before [$sink getName]]
          || ![string match SDFH* [[$sink getMaster] getName]]} {
        continue
      }
      set gap [distance $flop $sink]
      if {$best eq "" || $gap < $best_distance} {
        set best $sink
        set best_distance $gap
      }
    }
  }
  set net [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $net
  dict set touched [$net getName] $net
  puts "functional eco: $name clocked from [$net getName], the leaf net of [$best getName],\
    [format %.1f [expr {$best_distance / double($::units)}]] um away"

  # Stitch it into the chain of its nearest scan flop behind the same
  # clock gate, so that the shift path sees little skew: it takes that
  # flop's scan input and feeds it in turn.
  set port [root_port $root]
  set neighbour ""
  set neighbour_distance 0
  dict for {other_root nets} $leaves {
    if {$other_root ne $root} {
      continue
    }
    foreach net [lsort -unique $nets] {
      foreach term [$net getITerms] {
        set sink [$term getInst]
        if {[$term isOutputSignal] || ![dict exists $::before [$sink getName]]
            || ![string match SDFH* [[$sink getMaster] getName]]} {
          continue
        }
        set gap [distance $flop $sink]
        if {$neighbour eq "" || $gap < $neighbour_distance} {
          set neighbour $sink
          set neighbour_distance $gap
        }
      }
    }
  }
  set scan_in [$neighbour findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $chain_net
  set flop_out [[$flop findITerm QN] getNet]
  $scan_in connect $flop_out
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  foreach net [list $chain_net $flop_out [[$neighbour findITerm SE] getNet]] {
    dict set touched [$net getName] $net
  }
  puts "functional eco: $name stitched ahead of [$neighbour getName] on the chain of $port"
}

# Legalize the new cells with every old cell locked in its place.
set locked 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"
      && [lindex [dict get $before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "functional eco: $moved old cells moved in legalization"
}
puts "functional eco: new cells legal, $locked old cells held in place"


# timing of the patch on estimated wires
estimate_parasitics -placement
report_corners functional_eco_placed
set report $::reports/12_patch_placed_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_cell_*]] -group_path_count 5 >> $report
puts "functional eco: placed timing in $report"

# Repair the patch's paths on estimated wires with every old cell held as
# it is: the repair sizes the new cells and buffers nets. Old cells change
# only in the rounds on sign-off's parasitics, where their wires are known.
set held 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_cell_moves -skip_placing_again
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# The repair places the cells that it touches again. Put every old cell
# back where it stood, which its footprint still fits, and legalize what
# the repair added with every old cell locked.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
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
puts "functional eco: $restored old cells put back where they stood"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"
      && [lindex [dict get $before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "functional eco: $moved old cells moved in the repair"
}
estimate_parasitics -placement
report_corners functional_eco_repaired
set added [expr {[llength [$block getInsts]] - [dict size $before] + [llength $eco_removed]}]
puts "functional eco: $added cells added in all after the repair, $held old cells held"
write_db $::build/12_patch_placed.odb

# Take the wires off every touched net, and off every net of a new,
# resized or moved cell, and route them again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
puts "functional eco: [dict size $touched] nets routed again"
global_route -end_incremental -guide_file $::build/functional_eco.guide
detailed_route \
  -output_drc $::reports/12_patch_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) \
  -top_routing_layer $::env(MAX_SIGNAL_LAYER)
set violations [count_violations $::reports/12_patch_drc.rpt]
puts "functional eco: $violations routing violations"
set antennas [check_antennas -report_file $::reports/12_patch_antenna.rpt]
puts "functional eco: $antennas antenna violations"

# report
extract_routed $::build/12_patch.spef
set report $::reports/12_patch_timing.txt
report_corners functional_eco_routed
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 10 >> $report

check_supplies
save_stage 12_patch
write_def $::build/12_patch.def
