# Floorplan

source flow/common.tcl

# read the netlist
read_platform
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure cells and macros
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}

# Count the scan swap in now, since it comes after the outline is fixed.
set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_growth [expr {$flops * ([$scan getWidth] - [$plain getWidth]) * [$scan getHeight] / double($dbu * $dbu)}]
puts [format "floorplan: %.0f um2 of cells, %.0f um2 more for %d scan flops, %.0f um2 of macros" \
  $cell_area $scan_growth $flops $macro_area]

# Name the instances of one macro, in dictionary order.
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# find the SRAMs
set grid_srams [macros_of fakeram_256x128]
set table_srams [macros_of fakeregfile_128x64]
if {[llength $grid_srams] != 8 || [llength $table_srams] != 2} {
  error "floorplan: expected 8 grid and 2 table SRAMs, found [llength $grid_srams] and [llength $table_srams]"
}
set grid_master [$db findMaster fakeram_256x128]
set table_master [$db findMaster fakeregfile_128x64]
set grid_width [expr {[$grid_master getWidth] / double($dbu)}]
set grid_height [expr {[$grid_master getHeight] / double($dbu)}]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

# size the core
set pair_channel $::env(PAIR_CHANNEL)
set pair_width [expr {2 * $grid_width + $pair_channel}]
set centre_width [expr {max($::env(NORTH_PIN_SPAN), 2 * $table_width + $::env(TABLE_CHANNEL) + 2 * $::env(MACRO_HALO))}]
set row_width [expr {4 * $pair_width + $centre_width}]
if {$::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $scan_growth + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_height [expr {max(sqrt($core_area / $::env(CORE_ASPECT)), $row_width / $::env(CORE_ASPECT))}]

  # Snap the core to 2.16 um up and 0.432 um across, the common steps of
  # sites, rows and the M4 and M5 tracks, so that SRAMs that are flush with
  # the core edges have their pins on tracks.
  set core_height [expr {ceil($core_height / 2.16) * 2.16}]
  set core_width [expr {round($core_height * $::env(CORE_ASPECT) / 0.432) * 0.432}]
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, north row needs %.2f um" \
  $core_width $core_height $die_width $die_height $row_width]

# make the rows and tracks
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS)

# Place the grid SRAMs along the north edge as four mirrored pairs, one for
# each channel of grid_buf, in name order from west to east: two pairs west
# of the centre and two east of it. In each pair, SRAM p of half 0 is MY on
# the west and SRAM p of half 1 is R0 on the east, so both pin edges face
# the channel that holds the pair's write and read registers.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set grid_y [expr {$core_top - $grid_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  if {$pair < 2} {
    set pair_x [expr {$core_left + $pair * $pair_width}]
  } else {
    set pair_x [expr {$core_right - (4 - $pair) * $pair_width}]
  }
  set west [lindex $grid_srams [expr {2 * $pair}]]
  set east [lindex $grid_srams [expr {2 * $pair + 1}]]
  place_macro -macro_name $west -location [list $pair_x $grid_y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$pair_x + $grid_width + $pair_channel}] $grid_y] -orientation R0
}

# Place the table SRAMs in the north centre as one more facing pair, with
# their pins half-way between M5 tracks, the channel widened to suit. With
# the mirrored table's pins right on the tracks, detailed routing left 476
# spacing faults at them.
#
# Centre the channel between two pairs of the core grid's M5 straps, so that
# the short rows in it meet two pairs about 1.2 um from their ends. Centred
# on the core, one pair met them 3 and 4.6 um from their ends, and the SRAM
# clock buffers there dropped 3.3% of the supply.
set pitch $::env(M5_PITCH)
set strap_pair [expr {$core_left + $::env(M5_OFFSET) + 0.096}]
set core_centre [expr {($core_left + $core_right) / 2.0}]
set centre [expr {$strap_pair + $pitch / 2.0 + round(($core_centre - $strap_pair - $pitch / 2.0) / $pitch) * $pitch}]
set table_y [expr {$core_top - $table_height}]
set half_channel [expr {$::env(TABLE_CHANNEL) / 2.0}]
set pin_half 0.012
set west_pin [expr {0.036 + floor(($centre - $half_channel - $pin_half - 0.036) / 0.048) * 0.048}]
set east_pin [expr {0.036 + ceil(($centre + $half_channel + $pin_half - 0.036) / 0.048) * 0.048}]
place_macro -macro_name [lindex $table_srams 0] \
  -location [list [expr {$west_pin + $pin_half - $table_width}] $table_y] -orientation MY
place_macro -macro_name [lindex $table_srams 1] \
  -location [list [expr {$east_pin - $pin_half}] $table_y] -orientation R0

# check the macros
set core_box [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: [$inst getName] is [$inst getOrient]; SRAM pins need R0 or MY"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
        [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps another macro"
    }
  }
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}

# Keep cells out of a halo around each macro. The cut rows alone would let
# global placement put cells there until legalization.
set halo $::env(MACRO_HALO)
foreach box $placed {
  lassign $box x0 y0 x1 y1
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {max($x0 - $margin, [$core_box xMin])}] [expr {max($y0 - $margin, [$core_box yMin])}] \
    [expr {min($x1 + $margin, [$core_box xMax])}] [expr {min($y1 + $margin, [$core_box yMax])}]
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Read a pin order file, one port a line, west to east.
proc read_pin_order {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $file
  return $names
}

# Spread a list of ports evenly over a stretch of one edge, a whole number
# of M5 tracks apart.
proc place_edge_pins {names left right y} {
  set track 0.048
  set step [expr {floor(($right - $left) / [llength $names] / $track) * $track}]
  set x [expr {0.012 + round((($left + $right) / 2.0 - ([llength $names] - 1) * $step / 2.0 - 0.012) / $track) * $track}]
  foreach name $names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# pins
set south [read_pin_order $::env(SOUTH_PIN_ORDER)]
set north [read_pin_order $::env(NORTH_PIN_ORDER)]
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
set listed [lsort [concat $south $north]]
if {$ports ne $listed} {
  error "floorplan: the pin order files do not list exactly the ports of $::env(DESIGN_TOP)"
}
place_edge_pins $south $core_left $core_right 0
set span $::env(NORTH_PIN_SPAN)
place_edge_pins $north [expr {$core_centre - $span / 2}] [expr {$core_centre + $span / 2}] $die_height
puts "floorplan: [llength $south] pins south, [llength $north] pins north"

save_stage 2_floorplan
