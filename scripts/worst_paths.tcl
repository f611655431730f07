# Worst paths of the final layout

source flow/common_cts.tcl
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "13_final"}]
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$::build/final.spef"}]
set output $::env(PATHS_REPORT)
if {$corner ni {slow fast} || $mode ni {func shift}} {
  error "worst_paths: corner must be slow or fast and mode func or shift, not $corner $mode"
}

# Time one corner in one mode. The wires are read ahead of the constraints,
# so that the port budgets count from the mean latency with wires.
open_corners $stage [list $corner]
read_spef $spef
read_tree_constraints [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
puts "worst_paths: $stage, $mode mode, $corner corner, $check"

# Name the unit of a pin or port as report_units does.
proc unit_of {name} {
  set unit [lindex [split $name ./] 0]
  if {[regexp {^(smp|res|cfg|scan)_} $unit]} {
    return ports
  }
  if {![string match u_* $unit]} {
    return top
  }
  return $unit
}

# Split a report of full paths with input pins into one dict a path. A point
# on the same instance as the one before is a cell arc, any other a wire arc,
# so each cell output counts as logic and each input pin or output port as
# wire. The path delay runs from the launching clock pin or input port to
# the endpoint, without the external delay.
proc parse_paths {text} {
  set paths {}
  set starts [lmap match [regexp -all -inline -indices {Startpoint: } $text] {lindex $match 0}]
  if {![llength $starts]} {
    return {}
  }
  lappend starts [string length $text]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set block [string range $text [lindex $starts $index] [expr {[lindex $starts $index+1] - 1}]]
    if {![regexp {Startpoint: (\S+)} $block -> start] || ![regexp {Endpoint: (\S+)} $block -> end]
        || ![regexp {Path Group: ([^\n]+)} $block -> group] || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
      error "worst_paths: cannot read a path of the report:\n$block"
    }
    set external 0.0
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(?:input|output) external delay} $block -> external
    set points {}
    foreach line [split $block "\n"] {
      if {[string match "*data arrival time*" $line]} {
        break
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> incr time pin cell]} {
        lappend points [list $incr $time $pin $cell]
      } elseif {[regexp {\s[v^]\s} $line] && ![string match "*external delay*" $line]} {
        error "worst_paths: cannot read the point '$line' of the path to $end"
      }
    }
    if {[llength $points] < 2} {
      error "worst_paths: path to $end has [llength $points] points"
    }
    lassign [lindex $points 0] -> begin first_pin first_cell
    set launch [expr {$first_cell eq "in" ? "" : [file dirname $first_pin]}]
    set previous [expr {$first_cell eq "in" ? $first_pin : [file dirname $first_pin]}]
    set wire 0.0
    set cells {}
    foreach point [lrange $points 1 end] {
      lassign $point incr time pin cell
      set instance [expr {$cell in {in out} ? $pin : [file dirname $pin]}]
      if {$instance eq $previous && $cell ni {in out}} {
        if {$instance ne $launch} {
          dict set cells $instance 1
        }
      } else {
        set wire [expr {$wire + $incr}]
      }
      set previous $instance
    }
    set end [lindex $points end 2]
    set arrival [lindex $points end 1]
    set path_delay [expr {$arrival - $begin}]
    set share [expr {$path_delay > 0 ? 100.0 * $wire / $path_delay : 0.0}]
    lappend paths [dict create start $start end $end group $group slack $slack depth [dict size $cells] \
      delay $path_delay wire $wire share $share external $external]
  }
  return $paths
}

proc report_paths {args} {
  with_output_to_variable text {report_checks {*}$args -fields {input_pins} -digits 2 -no_line_splits}
  return [parse_paths $text]
}

proc by_slack {one other} {
  expr {[dict get $one slack] < [dict get $other slack] ? -1 : [dict get $one slack] > [dict get $other slack]}
}

proc path_line {kind path} {
  set start [dict get $path start]
  set end [dict get $path end]
  set units [unit_of $start]
  if {[unit_of $end] ne $units} {
    append units ">[unit_of $end]"
  }
  return [format "%-10s %9.1f %5d %7.1f %5.1f%%  %-22s %s -> %s" $kind [dict get $path slack] [dict get $path depth] \
    [dict get $path delay] [dict get $path share] $units $start $end]
}

set lines {}
lappend lines "worst paths of $stage, $mode mode, $corner corner ($check), slack and delay in ps"
lappend lines [format "%-10s %9s %5s %7s %6s  %-22s %s" kind slack depth delay wire unit "start -> end"]

# five worst endpoints of the check
set worst [report_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1]
if {![llength $worst]} {
  error "worst_paths: no $check path found"
}
foreach path [lrange [lsort -command by_slack $worst] 0 4] {
  lappend lines [path_line $check $path]
}

# worst path of the register port clock
set cfg [report_paths -path_delay $delay -path_group cfg_clk -group_path_count 1]
if {![llength $cfg]} {
  error "worst_paths: no cfg_clk path found"
}
lappend lines [path_line "cfg_clk" [lindex $cfg 0]]

# South edge against its budgets, worst bit of each bus. The allowed delay
# is the delay used plus the slack.
if {$mode eq "func"} {
  lappend lines ""
  lappend lines [format "%-12s %-4s %5s %8s %9s %9s %9s %5s  %s" port dir ports "ext ps" "used ps" "allowed" "slack" wire "worst bit path"]
  foreach {bus direction} {smp_valid in smp_data in smp_tag in res_ready in smp_ready out res_valid out res_data out} {
    set ports [get_ports -quiet "${bus}\[*\]"]
    if {![llength $ports]} {
      set ports [get_ports -quiet $bus]
    }
    if {![llength $ports]} {
      error "worst_paths: no port $bus"
    }
    set found {}
    foreach port $ports {
      set side [expr {$direction eq "in" ? "-from" : "-to"}]
      set paths [report_paths -path_delay $delay $side $port -group_path_count 1]
      if {![llength $paths]} {
        error "worst_paths: [get_full_name $port] has no $check path"
      }
      set path [lindex $paths 0]
      if {![llength $found] || [dict get $path slack] < [dict get $found slack]} {
        set found $path
      }
    }
    set used [dict get $found delay]
    set slack [dict get $found slack]
    lappend lines [format "%-12s %-4s %5d %8.1f %9.1f %9.1f %9.1f %4.1f%%  %s -> %s" $bus $direction [llength $ports] \
      [expr {abs([dict get $found external])}] $used [expr {$used + $slack}] $slack [dict get $found share] \
      [dict get $found start] [dict get $found end]]
  }
}

# SRAM clock gates and the macros behind them
set gate_enables {}
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set name "[$inst getName]/[[$term getMTerm] getName]"
    if {[[$term getMTerm] getName] in {clk wclk rclk}} {
      set driver [[$term getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "worst_paths: no clock gate drives $name"
      }
      lappend gate_enables [get_pins "[[$driver getInst] getName]/ENA"]
    } elseif {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend macro_inputs [get_pins $name]
    }
  }
}
if {[llength $gate_enables] != 12} {
  error "worst_paths: [llength $gate_enables] SRAM clock gates found, not 12"
}

# worst enable path of each SRAM clock gate
lappend lines ""
foreach enable $gate_enables {
  set paths [report_paths -path_delay $delay -to $enable -group_path_count 1]
  if {![llength $paths]} {
    error "worst_paths: [get_full_name $enable] has no $check path"
  }
  lappend lines [path_line "sram gate" [lindex $paths 0]]
}

# worst paths into the SRAM inputs
set paths [report_paths -path_delay $delay -to $macro_inputs -group_path_count 3 -endpoint_path_count 1]
if {![llength $paths]} {
  error "worst_paths: no $check path into the SRAM inputs"
}
foreach path [lrange [lsort -command by_slack $paths] 0 2] {
  lappend lines [path_line "sram in" $path]
}

# In shift, scan_en is timed to every pin that it reaches. Its worst path
# gives the time that it needs to settle before the next clock edge.
if {$mode eq "shift"} {
  set paths [report_paths -path_delay $delay -from [get_ports scan_en] -group_path_count 1]
  if {![llength $paths]} {
    error "worst_paths: scan_en has no $check path"
  }
  set path [lindex $paths 0]
  lappend lines [path_line "scan_en" $path]
  lappend lines [format "scan_en: %.1f ps from the port to the worst pin, %.1f ps of input budget and %.1f ps of slack" \
    [dict get $path delay] [expr {abs([dict get $path external])}] [dict get $path slack]]
}

set file [open $output w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# Every endpoint's slack for the comparison with sign-off, both checks.
if {[info exists ::env(PATHS_ENDPOINTS)] && $::env(PATHS_ENDPOINTS) ne ""} {
  foreach side {max min} {
    set list "$::env(PATHS_ENDPOINTS)_${mode}_${corner}_${side}.txt"
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 > $list
    puts "worst_paths: endpoint slacks in $list"
  }
}
puts "worst_paths: report in $output"
