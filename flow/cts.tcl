# Clock tree

source flow/common_cts.tcl
open_corners 7_detail_place
read_constraints
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# Estimate clock wires on M5, where the trunks will run. The platform's
# default for clocks is nearly three times the resistance of M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Take the SRAM clock gates off the clock nets. Each SRAM clock pin sits
# behind a clock gate in its wrapper, and the gate and its macro form one
# sink: the tree builder would otherwise balance the gate's clock pin as a
# register, which puts the macro pin one gate delay late, or give the
# macros a tree of their own, well before their channel registers.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set pin_name "[$inst getName]/[[$term getMTerm] getName]"
    set net [$term getNet]
    if {$net eq "NULL"} {
      error "cts: $pin_name is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: no clock gate drives $pin_name"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    set root [$gate_clock getNet]
    if {$root eq "NULL"} {
      error "cts: the clock gate of $pin_name has no clock"
    }
    lappend sram_gates [list $gate $term [$root getName]]
    $gate_clock disconnect
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the clock nets"

# Build the trees. The tool's own limits on skew and slew come from the
# tool settings.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  {*}$::env(CTS_TOOL_ARGS)

# Collect the nets of a tree that drive register clock pins directly,
# following buffers and inverters down from the root net but not clock
# gates, since the SRAMs are clocked from the free clock.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && ![$master isSequential]} {
        foreach out [[$term getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match SDFH* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM clock gate on the register tree, one level further up
# than a register would hang, since the gate delays the macro pin by about
# a buffer's delay. A copy of the buffer two levels above the nearest leaf,
# driven from the same net, is placed at the macro pin with the gate beside
# it. The SRAM branch step behind the tree then picks the net and buffer
# size that bring the macro pin to the mean register latency.
set count 0
foreach entry $sram_gates {
  lassign $entry gate term root_name
  set root [$block findNet $root_name]
  set pin_name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  lassign [$term getAvgXY] found x y
  set leaf ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      lassign [[$pin getInst] getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$leaf eq "" || $distance < $best_distance} {
        set leaf [$pin getInst]
        set best_distance $distance
      }
    }
  }
  if {$leaf eq ""} {
    error "cts: $root_name has no register tree for $pin_name"
  }
  foreach level {1 2} {
    foreach pin [[[$leaf findITerm A] getNet] getITerms] {
      set parent [$pin getInst]
      if {[$pin isOutputSignal] && [string match BUF* [[$leaf getMaster] getName]] && [string match BUF* [[$parent getMaster] getName]]} {
        set leaf $parent
        break
      }
    }
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  foreach pin [$leaf getITerms] {
    set name [[$pin getMTerm] getName]
    if {[$pin isInputSignal]} {
      [$buffer findITerm $name] connect [$pin getNet]
    } elseif {[$pin isOutputSignal]} {
      [$buffer findITerm $name] connect $net
    }
  }
  [$gate findITerm CLK] connect $net
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: $pin_name behind [$gate getName] on a copy of [$leaf getName]"
  incr count
}
detailed_placement

# even out the tree with the SRAMs on it
if {$::env(TREE_HOOK) ne ""} {
  source $::env(TREE_HOOK)
}

check_supplies
save_stage 8_cts
