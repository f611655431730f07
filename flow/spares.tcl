# Spare-cell islands

source flow/common.tcl
open_stage 5_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# read the island table
set contents {}
set file [open $::env(SPARE_TABLE)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] role master_name count inputs
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: $master_name of the island table is not in the libraries"
  }
  lappend contents [list $role $master $count $inputs]
}
close $file

# find the core, the rows and the macros
lassign [lmap value [[$block getCoreArea] ll] {um $value}] core_x0 core_y0
lassign [lmap value [[$block getCoreArea] ur] {um $value}] core_x1 core_y1
set halo $::env(MACRO_HALO)
set keepouts {}
set grid_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend keepouts [list [expr {[lindex $edges 0] - $halo}] [expr {[lindex $edges 1] - $halo}] \
    [expr {[lindex $edges 2] + $halo}] [expr {[lindex $edges 3] + $halo}]]
  if {[[$inst getMaster] getName] eq $::env(SPARE_GRID_MACRO)} {
    lappend grid_srams $edges
  }
}
if {[llength $grid_srams] < 2} {
  error "spares: found [llength $grid_srams] $::env(SPARE_GRID_MACRO) macros, not a row"
}
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]
set row_y0 [um [lindex [lsort -integer [dict keys $row_orients]] 0]]

# The band lies below the SRAM row, and the north centre between its west
# and east groups.
set core_middle [expr {($core_x0 + $core_x1) / 2}]
set band_top [expr {[tcl::mathfunc::min {*}[lmap sram $grid_srams {lindex $sram 1}]] - $halo}]
set centre_x0 [expr {[tcl::mathfunc::max {*}[lmap sram $grid_srams {
  expr {[lindex $sram 2] < $core_middle ? [lindex $sram 2] : -1e9}}]] + $halo}]
set centre_x1 [expr {[tcl::mathfunc::min {*}[lmap sram $grid_srams {
  expr {[lindex $sram 0] > $core_middle ? [lindex $sram 0] : 1e9}}]] - $halo}]
puts [format "spares: band up to %.2f um, north centre from %.2f to %.2f um" $band_top $centre_x0 $centre_x1]

# size the island as rows of cells, widest first
set cells {}
foreach entry $contents {
  lassign $entry role master count
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $role $index $master [um [$master getWidth]]]
  }
}
set cells [lsort -real -decreasing -index 3 $cells]
set row_width $::env(SPARE_ROW_WIDTH)
set rows {}
foreach cell $cells {
  set placed 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set used [tcl::mathop::+ 0 {*}[lmap item [lindex $rows $index] {lindex $item 3}]]
    if {$used + [lindex $cell 3] <= $row_width} {
      lset rows $index [concat [lindex $rows $index] [list $cell]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend rows [list $cell]
  }
}
set island_height [expr {[llength $rows] * $row_height}]
puts "spares: [llength $cells] cells an island in [llength $rows] rows of up to $row_width um"

# Accept an island box only inside the core and clear of every macro halo.
proc box_free {x y} {
  set x0 [expr {$x - $::row_width / 2}]
  set x1 [expr {$x + $::row_width / 2}]
  set y0 [expr {$y - $::island_height / 2}]
  set y1 [expr {$y + $::island_height / 2}]
  if {$x0 < $::core_x0 + 1 || $x1 > $::core_x1 - 1 || $y0 < $::core_y0 + 1 || $y1 > $::core_y1 - 1} {
    return 0
  }
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  return 1
}

# Move a point that falls on a keep-out to the nearest free place within reach.
proc free_point {x y reach} {
  if {[box_free $x $y]} {
    return [list $x $y]
  }
  for {set step 1} {$step <= $reach} {incr step} {
    foreach {dx dy} [list $step 0 -$step 0 0 $step 0 -$step $step $step -$step $step $step -$step -$step -$step] {
      if {[box_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return {}
}

# lay the regular grid over the band and the north centre
set pitch $::env(SPARE_PITCH)
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
set islands {}
set dropped {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($grid_row + 0.5) * $pitch_y}]
    if {$y < $band_top} {
      set kind g
    } elseif {$x > $centre_x0 && $x < $centre_x1} {
      set kind n
    } else {
      continue
    }
    set point [free_point $x $y [expr {int($pitch / 3)}]]
    set name [format "%s%02dr%02d" $kind $column $grid_row]
    if {$point eq ""} {
      lappend dropped $name
      continue
    }
    lappend islands [list $name $kind {*}$point]
  }
}
puts [format "spares: grid of %d by %d at %.2f by %.2f um, %d islands, dropped on keep-outs: %s" \
  $columns $grid_rows $pitch_x $pitch_y [llength $islands] [expr {[llength $dropped] ? $dropped : "none"}]]

# Put a column of islands on the centre line of every channel of the SRAM
# row, which the grid misses where its lines fall on the SRAMs.
set channel 0
set grid_srams [lsort -real -index 0 $grid_srams]
for {set index 1} {$index < [llength $grid_srams]} {incr index} {
  lassign [lindex $grid_srams [expr {$index - 1}]] west_x0 west_y0 west_x1 west_y1
  lassign [lindex $grid_srams $index] east_x0 east_y0 east_x1 east_y1
  if {$east_x0 - $west_x1 < 2 * $halo + $row_width || ($west_x1 < $core_middle && $east_x0 > $core_middle)} {
    continue
  }
  set x [expr {($west_x1 + $east_x0) / 2}]
  set y0 [expr {max($west_y0, $east_y0)}]
  set y1 [expr {min($west_y1, $east_y1)}]
  set count $::env(SPARE_CHANNEL_ISLANDS)
  for {set island 0} {$island < $count} {incr island} {
    set y [expr {$y0 + ($island + 0.5) * ($y1 - $y0) / $count}]
    set point [free_point $x $y 2]
    if {$point eq ""} {
      error [format "spares: no room for an island on channel %d at %.2f, %.2f um" $channel $x $y]
    }
    lappend islands [list c${channel}k$island c {*}$point]
  }
  puts [format "spares: channel %d centre line at x %.2f um, from %.2f to %.2f um" $channel $x $y0 $y1]
  incr channel
}

# Count each unit's cells in buckets, and find each unit's centre, so that
# an island can take the unit around it as its region.
set bucket 10.0
set unit_cells {}
set unit_sums {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  dict incr unit_cells "[expr {int($x / $bucket)}],[expr {int($y / $bucket)}],$unit"
  if {![dict exists $unit_sums $unit]} {
    dict set unit_sums $unit {0 0 0}
  }
  lassign [dict get $unit_sums $unit] sum_x sum_y total
  dict set unit_sums $unit [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr total]]
}
proc region_unit {x y} {
  set counts {}
  set reach [expr {int(ceil(15.0 / $::bucket))}]
  set bx [expr {int($x / $::bucket)}]
  set by [expr {int($y / $::bucket)}]
  dict for {key count} $::unit_cells {
    lassign [split $key ,] kx ky unit
    if {abs($kx - $bx) <= $reach && abs($ky - $by) <= $reach} {
      dict incr counts $unit $count
    }
  }
  set best ""
  set most 0
  dict for {unit count} $counts {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

# Gated spare flops hang behind a unit gate that opens in reset: the
# region's own where it does, else that of the nearest such unit.
proc spare_gate {x y} {
  set unit [region_unit $x $y]
  if {$unit ni $::env(SPARE_GATED_UNITS)} {
    set nearest ""
    foreach candidate $::env(SPARE_GATED_UNITS) {
      lassign [dict get $::unit_sums $candidate] sum_x sum_y total
      set distance [expr {hypot($sum_x / $total - $x, $sum_y / $total - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set chosen $candidate
      }
    }
    set unit $chosen
  }
  set gate [$::block findInst $unit.u_unit_gate.u_icg]
  if {$gate eq "NULL"} {
    error "spares: $unit has no unit gate"
  }
  return [list $unit $gate [[$gate findITerm GCLK] getNet]]
}

# clock and scan nets
set core_clock [[$block findBTerm core_clk] getNet]
set cfg_clock [[$block findBTerm cfg_clk] getNet]
set scan_enable [$block findNet scan_enable_flops]
if {$scan_enable eq "NULL"} {
  error "spares: no scan_enable_flops net, the scan swap must come first"
}

# Place each island's cells row by row on the site grid around its point.
# Gates and ties are dont_touch, so that repair leaves them, and the flops
# are not, because a dont_touch flop stops the tree builder.
set report [open $::reports/spares.txt w]
puts $report [format "%-8s %-4s %9s %9s  %-14s %s" island kind "x um" "y um" region "gated flops"]
set created 0
foreach island $islands {
  lassign $island name kind x y
  lassign [spare_gate $x $y] unit gate gated_clock
  set ties {}
  foreach level {low high} {
    dict set ties $level [odb::dbNet_create $block spare_${name}_$level]
  }
  set first_row [expr {round(($y - $island_height / 2 - $row_y0) / $row_height)}]
  set row_index 0
  foreach cells_of_row $rows {
    set row_y [expr {$row_y0 + ($first_row + $row_index) * $row_height}]
    set orient [dict get $row_orients [expr {round($row_y * $dbu)}]]
    set cell_x [expr {$site_width * round(($x - $row_width / 2 - $core_x0) / $site_width) + $core_x0}]
    foreach cell $cells_of_row {
      lassign $cell role index master width
      set inst [odb::dbInst_create $block $master spare_${name}_${role}_$index]
      $inst setOrient $orient
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + $width}]
      incr created
      switch -- $role {
        tie_low {
          [$inst findITerm L] connect [dict get $ties low]
          $inst setDoNotTouch 1
        }
        tie_high {
          [$inst findITerm H] connect [dict get $ties high]
          $inst setDoNotTouch 1
        }
        flop {
          [$inst findITerm D] connect [dict get $ties low]
          [$inst findITerm SE] connect $scan_enable
          if {$index == 0} {
            [$inst findITerm CLK] connect $core_clock
          } elseif {$index == 1 && $kind eq "n"} {
            [$inst findITerm CLK] connect $cfg_clock
          } else {
            [$inst findITerm CLK] connect $gated_clock
          }
        }
        default {
          set level [lindex [lsearch -inline -index 0 $contents $role] 3]
          foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
              $term connect [dict get $ties $level]
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
    incr row_index
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  puts $report [format "%-8s %-4s %9.2f %9.2f  %-14s %s" $name $kind $x $y [region_unit $x $y] [$gate getName]]
}
close $report
puts "spares: $created cells in [llength $islands] islands, listed in $::reports/spares.txt"

check_supplies 0
save_stage 5_spares
write_def $::build/5_spares.def
write_verilog $::build/5_spares.v
