# Clock arrival at port registers and SRAMs

source flow/common_cts.tcl
open_corners $::env(CLOCK_STAGE)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : $::env(FUNC_SDC)}]
read_tree_constraints $sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set output $::env(CLOCK_REPORT)
set corners [lmap scene [sta::scenes] {$scene name}]
puts "clock_report: $::env(CLOCK_STAGE), corners $corners, constraints $sdc"

# Give the rising-edge latency of a clock pin at a corner, midway between
# early and late, or nothing if the clock does not reach it.
proc latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

# Find the clock pins of the registers whose data comes from an input port
# or goes to an output port. Clock ports and scan_en are left out. Clock
# gates enabled from a port are listed, but not held to the limit, because
# they stand ahead of the registers on purpose.
set port_pins {}
set gate_pins {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {core_clk cfg_clk scan_en}} {
    continue
  }
  foreach end [get_fanout -from $port -endpoints_only] {
    set inst [get_cells -of_objects $end]
    set pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
    if {![llength $pin]} {
      continue
    }
    if {[string match ICG* [get_property [get_lib_cells -of_objects $inst] name]]} {
      dict set gate_pins [get_full_name $pin] $pin
    } else {
      dict set port_pins [get_full_name $pin] $pin
    }
  }
}
foreach port [all_outputs] {
  foreach start [get_fanin -to $port -startpoints_only] {
    if {[get_property $start is_port]} {
      continue
    }
    if {[get_property $start direction] eq "input"} {
      dict set port_pins [get_full_name $start] $start
    }
  }
}

# list the SRAM clock pins
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in {clk wclk rclk}} {
      set name "[$inst getName]/[[$term getMTerm] getName]"
      dict set macro_pins $name [get_pins $name]
    }
  }
}

# list the spare flops, which time only their scan paths and so are listed
# by clock without a limit
set spare_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    set name "[$inst getName]/CLK"
    dict set spare_pins $name [get_pins $name]
  }
}
puts "clock_report: [dict size $port_pins] port registers, [dict size $macro_pins] SRAM clock pins, [dict size $gate_pins] clock gates at ports, [dict size $spare_pins] spare flops"

# Take the mean latency of every register of each clock at each corner,
# leaving out clock gates and SRAMs as the port budgets do.
set sums {}
set spread {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $inst] name]]} {
    continue
  }
  foreach corner $corners {
    set found [latency $pin $corner]
    if {![llength $found]} {
      continue
    }
    lassign $found clock value
    set key "$clock $corner"
    if {![dict exists $spread $key]} {
      dict set spread $key [list $value $value]
      dict set sums "$key count" 0
      dict set sums "$key total" 0.0
    }
    dict incr sums "$key count"
    dict set sums "$key total" [expr {[dict get $sums "$key total"] + $value}]
    lassign [dict get $spread $key] low high
    dict set spread $key [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
  }
}
if {![dict size $spread]} {
  error "clock_report: no register is reached by a propagated clock"
}

# Hold each port register and SRAM clock pin within the larger of 5% of
# the period and 30 ps of its clock's mean latency.
set file [open $output w]
puts $file [format "%-8s %-6s %9s %9s %9s %9s %9s" clock corner registers "min ps" "mean ps" "max ps" "limit ps"]
set limits {}
foreach key [lsort [dict keys $spread]] {
  lassign $key clock corner
  set count [dict get $sums "$clock $corner count"]
  set mean [expr {[dict get $sums "$clock $corner total"] / $count}]
  dict set sums "$clock $corner mean" $mean
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  dict set limits $clock $limit
  lassign [dict get $spread $key] low high
  puts $file [format "%-8s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner $count $low $mean $high $limit]
}
puts $file ""
puts $file [format "%-6s %-6s %-8s %9s %9s  %s" kind corner clock "ps" "off ps" pin]
set misses 0
set checked 0
set spare_clocks {}
foreach {kind pins} [list port $port_pins sram $macro_pins gate $gate_pins spare $spare_pins] {
  dict for {name pin} $pins {
    foreach corner $corners {
      set found [latency $pin $corner]
      if {![llength $found]} {
        puts $file [format "%-6s %-6s %-8s %9s %9s  %s  MISS, no clock" $kind $corner - - - $name]
        incr misses
        continue
      }
      lassign $found clock value
      set off [expr {$value - [dict get $sums "$clock $corner mean"]}]
      set verdict ""
      if {$kind in {port sram} && abs($off) > [dict get $limits $clock]} {
        set verdict "  MISS"
        incr misses
      }
      if {$kind in {port sram}} {
        incr checked
      }
      if {$kind eq "spare"} {
        dict incr spare_clocks "$clock $corner"
      }
      puts $file [format "%-6s %-6s %-8s %9.1f %9.1f  %s%s" $kind $corner $clock $value $off $name $verdict]
    }
  }
}
puts $file ""
puts $file [format "%-8s %-6s %12s" clock corner "spare flops"]
foreach key [lsort [dict keys $spare_clocks]] {
  puts $file [format "%-8s %-6s %12d" {*}$key [dict get $spare_clocks $key]]
}
close $file

# summary
set file [open $output]
set lines [split [read $file] "\n"]
close $file
puts [join [lrange $lines 0 [expr {[dict size $spread] + 1}]] "\n"]
foreach line $lines {
  if {[string match *MISS* $line]} {
    puts $line
  }
}
foreach key [lsort [dict keys $spare_clocks]] {
  puts "clock_report: [dict get $spare_clocks $key] spare flops on [lindex $key 0] at [lindex $key 1]"
}
puts "clock_report: $checked pins checked, $misses outside the limit, details in $output"
if {$misses} {
  error "clock_report: FAIL"
}
puts "clock_report: PASS"
