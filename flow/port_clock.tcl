# Port register clocks

# List the clock pins of the registers whose data comes from an input port
# or goes to an output port, as the clock report finds them. Clock ports
# and scan_en are left out, and so are clock gates.
proc port_register_pins {} {
  set pins {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk cfg_clk scan_en}} {
      continue
    }
    foreach end [get_fanout -from $port -endpoints_only] {
      set inst [get_cells -of_objects $end]
      set pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
      if {[llength $pin] && ![string match ICG* [get_property [get_lib_cells -of_objects $inst] name]]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  foreach port [all_outputs] {
    foreach start [get_fanin -to $port -startpoints_only] {
      if {![get_property $start is_port] && [get_property $start direction] eq "input"} {
        dict set pins [get_full_name $start] $start
      }
    }
  }
  return $pins
}

# Move the clock pin of each port register that lies further than the
# tolerance from its clock's mean latency to the tree net within reach
# that brings it nearest the mean. The port budgets count from the mean,
# and on run r19 the tree left smp_ready 54.8 ps late at SS.
proc tune_port_clocks {reach tolerance} {
  set block [ord::get_db_block]
  set corners [lmap scene [sta::scenes] {$scene name}]
  set means [mean_latencies $corners]
  set trees {}
  set moved 0
  set gated 0
  set misses 0
  dict for {name pin} [port_register_pins] {
    lassign [clock_latency $pin [lindex $corners 0]] clock
    if {$clock eq ""} {
      continue
    }
    set start [sram_offset $pin $clock $corners $means]
    if {abs($start) <= $tolerance} {
      continue
    }
    if {![dict exists $trees $clock]} {
      dict set trees $clock [tree_nets $block $clock]
    }
    set inst [$block findInst [file dirname [string map {\\ {}} $name]]]
    set term [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set start_net [$term getNet]

    # Leave a register behind a clock gate where it is, because a net of
    # the ungated tree would drop its gate and change its function.
    if {![dict exists $trees $clock [$start_net getName]]} {
      puts [format "port_clock: %s behind a clock gate on %s, left at %.1f ps from the mean" \
        $name [$start_net getName] $start]
      incr gated
      continue
    }
    set best [list $start $start_net]
    dict for {net_name entry} [dict get $trees $clock] {
      lassign $entry net nx ny
      if {abs($nx - $x) + abs($ny - $y) > $reach} {
        continue
      }
      $term disconnect
      $term connect $net
      estimate_parasitics -placement
      set offset [sram_offset $pin $clock $corners $means]
      if {abs($offset) < abs([lindex $best 0])} {
        set best [list $offset $net]
      }
    }
    lassign $best offset net
    $term disconnect
    $term connect $net
    estimate_parasitics -placement
    puts [format "port_clock: %s on %s, %.1f ps from the mean, was %.1f ps on %s" \
      $name [$net getName] $offset $start [$start_net getName]]
    incr moved
    if {abs($offset) > $tolerance} {
      incr misses
    }
  }
  puts "port_clock: $moved port registers moved to another tree net, $gated behind clock gates left"
  if {$misses} {
    error "port_clock: $misses port registers outside $tolerance ps of the mean"
  }
}
