# SRAM clock branches

# Each SRAM clock pin sits behind a clock gate, which hangs on a buffer of
# its own (see the clock tree stage). Here that buffer is moved to the tree
# net and given the size that brings the macro pin, gate included, nearest
# its clock's mean register latency at both corners, so that the SRAM's
# margin to its channel registers is set by design and not by where
# placement left the nearest leaf.

# Give the rising-edge latency of a clock pin at a corner, midway between
# early and late, or nothing if no clock reaches it.
proc clock_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

# Mean latency of each clock's registers at each corner, taken over every
# fourth register. SRAMs and clock gates are left out, as in the clock
# report.
proc mean_latencies {corners} {
  set sums {}
  set index 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[incr index] % 4} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $inst] name]]} {
      continue
    }
    foreach corner $corners {
      set found [clock_latency $pin $corner]
      if {[llength $found]} {
        lassign $found clock value
        dict lappend sums "$clock $corner" $value
      }
    }
  }
  set means {}
  dict for {key values} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# List the nets of a clock's buffer tree with the place of each net's
# driver, from the clock port down to the nets at the registers, not
# through clock gates and not through the SRAM buffers themselves.
proc tree_nets {block port} {
  set root [[$block findBTerm $port] getNet]
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set place [lrange [[$block findBTerm $port] getFirstPinLocation] 1 2]
    } else {
      set place [lrange [$driver getAvgXY] 1 2]
    }
    dict set nets [$net getName] [list $net {*}$place]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] || [string match sram_clock_buffer_* [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

# Offset of an SRAM clock pin from its clock's mean register latency: the
# worse of the two corners, signed.
proc sram_offset {pin clock corners means} {
  set worst 0.0
  foreach corner $corners {
    lassign [clock_latency $pin $corner] found value
    if {$found eq ""} {
      return 1e9
    }
    set offset [expr {$value - [dict get $means "$clock $corner"]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Find the macro clock pin behind the clock gate that an SRAM buffer
# drives. Stop if the buffer drives anything else, since the offset would
# then be measured at the wrong pin.
proc gated_macro_pin {buffer} {
  set loads {}
  foreach term [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  set gate [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match ICG* [[$gate getMaster] getName]]} {
    error "sram_clock: [$buffer getName] drives no single clock gate"
  }
  set macro_pins {}
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    foreach term [$gated getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        lappend macro_pins $term
      }
    }
  }
  if {[llength $macro_pins] != 1} {
    error "sram_clock: no single macro clock pin behind [$gate getName] on [$buffer getName]"
  }
  return [lindex $macro_pins 0]
}

# Try each tree net within reach of the pin with each buffer size, keep
# the best, and stop the stage if a pin stays outside the tolerance.
proc tune_sram_clocks {masters reach tolerance} {
  set block [ord::get_db_block]
  set corners [lmap scene [sta::scenes] {$scene name}]
  set means [mean_latencies $corners]
  dict for {key value} $means {
    puts [format "sram_clock: mean register latency of %s %.1f ps" $key $value]
  }
  set trees {}
  set misses 0
  foreach inst [$block getInsts] {
    if {![string match sram_clock_buffer_* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set sram_term [gated_macro_pin $inst]
    set pin_name "[[$sram_term getInst] getName]/[[$sram_term getMTerm] getName]"
    set pin [get_pins $pin_name]
    lassign [clock_latency $pin [lindex $corners 0]] clock
    if {![dict exists $trees $clock]} {
      dict set trees $clock [tree_nets $block $clock]
    }
    lassign [$inst getLocation] x y

    # candidates: tree nets whose driver lies within reach
    set candidates {}
    dict for {name entry} [dict get $trees $clock] {
      lassign $entry net nx ny
      if {abs($nx - $x) + abs($ny - $y) <= $reach} {
        lappend candidates $net
      }
    }
    set start_net [$input getNet]
    set start_master [$inst getMaster]
    set start [sram_offset $pin $clock $corners $means]
    set best [list $start $start_net $start_master]
    foreach net $candidates {
      $input disconnect
      $input connect $net
      foreach master_name $masters {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
        estimate_parasitics -placement
        set offset [sram_offset $pin $clock $corners $means]
        if {abs($offset) < abs([lindex $best 0])} {
          set best [list $offset $net [$inst getMaster]]
        }
      }
    }
    lassign $best offset net master
    $input disconnect
    $input connect $net
    $inst swapMaster $master
    estimate_parasitics -placement
    puts [format "sram_clock: %s on %s (%s), %.1f ps from the mean, was %.1f ps, %d nets tried" \
      $pin_name [$net getName] [$master getName] $offset $start [llength $candidates]]
    if {abs($offset) > $tolerance} {
      incr misses
    }
  }
  if {$misses} {
    error "sram_clock: $misses SRAM clock pins outside $tolerance ps of the mean"
  }
}
