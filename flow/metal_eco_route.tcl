# Metal-only ECO: the touched nets routed with every other wire held

# This is a scratch session from the DEF. Every net that the change list
# did not touch becomes a special net whose shapes are special wires, so
# that the router treats them as fixed and the incremental router cannot
# move a neighbour or a clock trunk.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(BUILD)/eco_connected.def
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# read the touched nets
set file [open $::env(BUILD)/eco_touched_nets.txt]
set touched {}
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file

# hold every other wire as special wiring
set held 0
set shapes 0
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "metal eco: [$net getName] is not touched and has no wires"
    }
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $item begin $wire
  while {[$item next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held with $shapes shapes, [dict size $touched] nets to route"

# Keep the new wires off the clock ports and trunks, on their own layers and
# up to ECO_GUARD_REACH layers above and below. A wire beside, below or
# across a trunk adds to its capacitance and moves every register below it,
# which no added cell may repair. The leaf nets and the layers below ECO_GUARD_LAYER stay open,
# because the changed registers' pins are reached there.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set bottom_level [[$tech findLayer $::env(ECO_GUARD_LAYER)] getRoutingLevel]
set halo [expr {round($::env(ECO_GUARD_HALO) * [$block getDbUnitsPerMicron])}]
set reach $::env(ECO_GUARD_REACH)
set guards 0
foreach net [$block getNets] {
  set name [$net getName]
  set guarded 0
  foreach pattern $::env(ECO_GUARD_NETS) {
    if {[string match $pattern $name] && ![string match *leaf* $name]} {
      set guarded 1
    }
  }
  if {!$guarded} {
    continue
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
      } else {
        set levels [list [[$box getTechLayer] getRoutingLevel]]
      }
      set blocked {}
      foreach level $levels {
        for {set near [expr {$level - $reach}]} {$near <= $level + $reach} {incr near} {
          if {$near >= $bottom_level && $near <= $top_level && $near ni $blocked} {
            lappend blocked $near
          }
        }
      }
      foreach level $blocked {
        odb::dbObstruction_create $block [$tech findRoutingLayer $level] \
          [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        incr guards
      }
    }
  }
}
puts "metal eco: $guards blockages around the clock ports and trunks"

# Route on the lower layers only, so that the layers above stay as they
# were. The capacity left by the held wires is what global routing sees.
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(ECO_TOP_LAYER)
global_route -guide_file $::env(BUILD)/eco_route.guide -congestion_report_file $reports/eco_congestion.rpt
detailed_route \
  -output_drc $reports/eco_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) \
  -top_routing_layer $::env(ECO_TOP_LAYER)

# Stop on any violation of a touched net, or an open one. The held wires
# overlap the blockages laid around them, which the router reports too, so
# only a violation that names a touched net counts.
set file [open $reports/eco_route_drc.rpt]
set report [read $file]
close $file
set violations 0
set others 0
foreach entry [lrange [split [string map [list "violation type:" \x01] $report] \x01] 1 end] {
  set ours 0
  foreach source [regexp -all -inline {net:\S+} $entry] {
    if {[dict exists $touched [string range $source 4 end]]} {
      set ours 1
    }
  }
  if {$ours} {
    incr violations
  } else {
    incr others
  }
}
puts "metal eco: $violations routing violations of touched nets, $others between held wires and their blockages"
if {$violations} {
  error "metal eco: $violations routing violations of touched nets, see $reports/eco_route_drc.rpt"
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "metal eco: $name has no wires after routing"
  }
}
write_def $::env(BUILD)/eco_routed.def
puts "metal eco: [dict size $touched] nets routed with no violation"
