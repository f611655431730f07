# Shared steps of the layout stages

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Read the technology, the cells and the slow corner views.
proc read_platform {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
  foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
}

# Open the checkpoint of an earlier stage.
proc open_stage {name} {
  read_platform
  read_db $::build/$name.odb
  set_dont_use $::env(LAYOUT_DONT_USE)
  puts "flow: opened $name"
}

# Read the functional constraints and the wire models. Stop on any warning
# of the timer while the constraints are read, because a line that matches
# nothing leaves paths untimed.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FUNC_SDC)
  set said [utl::teeStringEnd]
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $said]
  if {[llength $warnings]} {
    error "flow: $::env(FUNC_SDC) does not apply cleanly: [join $warnings {; }]"
  }
  source $::env(RC_SETTINGS)
}

# Connect the supply pins of new cells, then stop on any supply pin left
# without a net and on any break in the grid. Cells that are not yet legal
# touch no rail, so before legalization only the grid itself is traced.
proc check_supplies {{cells_legal 1}} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        error "flow: [$inst getName]/[[$term getMTerm] getName] has no supply net"
      }
    }
  }
  set scope [expr {$cells_legal ? {} : {-floorplanning}}]
  check_power_grid -net VDD {*}$scope
  check_power_grid -net VSS {*}$scope
}

# Group the 5,000 worst setup endpoints by unit, the first part of their
# names, and give the worst path of each unit in full.
proc report_units {path} {
  with_output_to_variable endpoints {report_checks -path_delay max -group_path_count 5000 -format end}
  set worst {}
  set count {}
  foreach line [split $endpoints "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
      continue
    }
    set unit [lindex [split $endpoint ./] 0]
    if {[regexp {^(smp|res|cfg|scan)_} $unit]} {
      set unit ports
    } elseif {![string match u_* $unit]} {
      set unit top
    }
    if {$slack < 0} {
      dict incr count $unit
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 1]} {
      dict set worst $unit [list $endpoint $slack]
    }
  }
  set file [open $path w]
  puts $file [format "%-16s %10s %10s  %s" unit "worst ps" failing "worst endpoint"]
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] endpoint slack
    set failing [expr {[dict exists $count $unit] ? [dict get $count $unit] : 0}]
    puts $file [format "%-16s %10.1f %10d  %s" $unit $slack $failing $endpoint]
  }
  close $file
  set file [open $path]
  puts [read $file]
  close $file
  foreach unit [lsort [dict keys $worst]] {
    set endpoint [lindex [dict get $worst $unit] 0]
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $endpoint]
    }
    report_checks -path_delay max -to $pin -fields {fanout cap slew} >> $path
  }
}

# Save the stage as a database for the next stage.
proc save_stage {name} {
  write_db $::build/$name.odb
  puts "flow: saved $name"
}
