# Scan stitching by placement

source flow/common.tcl
open_stage 5_spares

set block [ord::get_db_block]

# Follow a clock pin back through clock gates and buffers to its port.
proc clock_port {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set pin [$driver findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$driver findITerm A]
    }
    if {$pin eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock. A synchronizer's first stage goes into the
# chain right ahead of its second stage, so that its output feeds nothing
# but that flop and no chain can end on it. The stages are the registers
# stage1 and stage2 (stage1_n and stage2_n for resets) of the wrappers,
# whose names keep their brackets escaped in the database.
set first_stage {\.stage1((_n)?(\\?\[[0-9]+\\?\])?\$)}
set second_stage {\.stage2(_n)?(\\?\[[0-9]+\\?\])?\$}
set units [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [regexp $second_stage $name]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $units $clock]} {
    error "stitch: $name is clocked from '$clock', which has no chain"
  }
  set members [list $inst]
  if {[regexp $first_stage $name]} {
    set twin [$block findInst [regsub $first_stage $name {.stage2\1}]]
    if {$twin eq "NULL"} {
      error "stitch: synchronizer stage $name has no second stage"
    }
    if {[clock_port [$twin findITerm CLK]] ne $clock} {
      error "stitch: the stages of $name are on different clocks"
    }
    lappend members $twin
  }
  set location [$inst getLocation]
  dict lappend units $clock [list [lindex $location 0] [lindex $location 1] $members]
}

# Order one chain's units down the west half of its strip and back up the
# east half, so that it starts and ends near the north edge.
proc serpentine {units} {
  set by_x [lsort -integer -index 0 $units]
  set middle [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$middle - 1}]]]
  set up [lsort -integer -index 1 [lrange $by_x $middle end]]
  return [concat $down $up]
}

# Cut a domain into chains of equal length in flops, strip by strip from
# west to east.
proc split_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set strip {}
  set filled 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled * $count >= ([llength $chains] + 1) * $total && [llength $chains] < $count - 1} {
      lappend chains [serpentine $strip]
      set strip {}
    }
  }
  lappend chains [serpentine $strip]
  return $chains
}


# read the flops that have a reset
set has_reset {}
set file [open $::env(RESET_FLOPS)]
foreach name [split [read $file] "\n"] {
  dict set has_reset $name 1
}
close $file

proc has_reset {unit} {
  dict exists $::has_reset [string map {\\ {}} [[lindex $unit 2 end] getName]]
}

# Give the index of the last unit of a chain that ends on a flop with a
# reset, or -1.
proc last_reset {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[has_reset [lindex $chain $index]]} {
      return $index
    }
  }
  return -1
}

# End every chain of a clock on a flop with a reset, or scan_out is unknown
# after reset in functional mode. A chain without such a flop trades its
# last single flop for the nearest one of another chain that has two or
# more, which keeps the lengths. The last unit that ends on a flop with a
# reset then moves to the end of its chain.
proc end_on_reset {chains} {
  for {set target 0} {$target < [llength $chains]} {incr target} {
    set chain [lindex $chains $target]
    if {[last_reset $chain] >= 0} {
      continue
    }
    set mine [lsearch -all -index 2 -regexp $chain {^\S+$}]
    if {![llength $mine]} {
      error "stitch: chain $target has no single flop to trade"
    }
    set mine [lindex $mine end]
    lassign [lindex $chain $mine] x y
    set best ""
    for {set donor 0} {$donor < [llength $chains]} {incr donor} {
      set other [lindex $chains $donor]
      set resets [lmap unit $other {expr {[llength [lindex $unit 2]] == 1 && [has_reset $unit]}}]
      if {$donor == $target || [llength [lsearch -all $resets 1]] < 2} {
        continue
      }
      foreach index [lsearch -all $resets 1] {
        lassign [lindex $other $index] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $donor $index $distance]
        }
      }
    }
    if {$best eq ""} {
      error "stitch: no chain can spare a flop with a reset for chain $target"
    }
    lassign $best donor index
    set other [lindex $chains $donor]
    set unit [lindex $other $index]
    lset other $index [lindex $chain $mine]
    lset chain $mine $unit
    lset chains $donor $other
    lset chains $target $chain
    puts "stitch: chain $target takes [[lindex $unit 2 end] getName] from chain $donor"
  }
  return [lmap chain $chains {
    set index [last_reset $chain]
    concat [lreplace $chain $index $index] [list [lindex $chain $index]]
  }]
}

set chains [concat \
  [end_on_reset [split_chains [dict get $units core_clk] $::env(CORE_CHAINS)]] \
  [end_on_reset [split_chains [dict get $units cfg_clk] $::env(CFG_CHAINS)]]]

# Give a flop's output a net, making one if it drives nothing yet.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

# Take a scan output away from its tie cell: reconnect the output buffer in
# front of the port, or the port itself, to the chain's last flop.
proc drive_scan_out {port net} {
  set port_net [$port getNet]
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal] && [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
      set input [[$term getInst] findITerm A]
      $input disconnect
      $input connect $net
      return
    }
  }
  $port disconnect
  $port connect $net
}

# Drive a far scan input through a buffer next to the flop, so that the
# functional output does not carry the long wire across the SRAM row.
set hop_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set hop_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hops 0
proc scan_hop {net from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  if {abs($from_x - $to_x) + abs($from_y - $to_y) <= $::hop_limit} {
    return $net
  }
  set buffer [odb::dbInst_create [ord::get_db_block] $::hop_buffer "scan_hop_$::hops"]
  [$buffer findITerm A] connect $net
  set far [odb::dbNet_create [ord::get_db_block] "scan_link_$::hops"]
  incr ::hops
  [$buffer findITerm Y] connect $far
  $buffer setLocation $from_x $from_y
  $buffer setPlacementStatus PLACED
  return $far
}

# stitch
set log [open $::reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $port_in connect $net
  }
  set length 0
  set previous ""
  foreach unit $chain {
    foreach inst [lindex $unit 2] {
      if {$previous ne ""} {
        set net [scan_hop $net $previous $inst]
      }
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      set previous $inst
      puts $log "$index [$inst getName]"
      incr length
    }
  }
  drive_scan_out $port_out $net
  puts "stitch: chain $index has $length flops"
  incr index
}
close $log
puts "stitch: $hops buffers on hops over [expr {$hop_limit / [$block getDbUnitsPerMicron]}] um"

# Remove the tie cells and buffers that drive nothing now, with their nets.
# Spare cells drive nothing by design, so the sweep passes them by.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
      continue
    }
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output [$term getNet]
      }
    }
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}

check_supplies 0
save_stage 6_stitch
write_def $::build/6_stitch.def
