# Shared steps from the clock tree on

source flow/common.tcl

# Open a stage with the views of the given corners. The SRAMs have a
# typical view only, which every corner shares.
proc open_corners {name {corners {slow fast}}} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
    foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
  }
  read_db $::build/$name.odb
  set_dont_use $::env(LAYOUT_DONT_USE)
  puts "flow: opened $name at $corners"
}

# Read a mode's constraints behind the built tree, with propagated clocks,
# so that the port budgets count from the mean arrival at the registers.
# Stop on any warning of the timer, as read_constraints does.
proc read_tree_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FUNC_SDC)
  }
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $sdc
  set said [utl::teeStringEnd]
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $said]
  if {[llength $warnings]} {
    error "flow: $sdc does not apply cleanly: [join $warnings {; }]"
  }
  source $::env(RC_SETTINGS)
  set_propagated_clock [all_clocks]
}

# Extract the routed wires and hand them to the timer through a SPEF file.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Print the worst setup and hold slack of each corner on one line.
proc report_corners {stage} {
  set line {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text {report_checks -path_delay $delay -corner $corner -format slack_only}
      set worst ""
      foreach {match slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend line "$corner $check $worst"
    }
  }
  puts "$stage: [join $line {, }]"
}

# Count the violations in a router's report.
proc count_violations {report} {
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

# Free the delay cells for hold repair. The platform's dont-use list bars
# them with the other weak cells, but one delay cell replaces several
# buffers on the scan inputs, where most hold repair goes.
proc allow_hold_cells {} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
