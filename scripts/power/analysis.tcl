# Power of each cell at one corner over several testbench runs

# cells and SRAMs of the corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "analysis: parasitics from $::env(POWER_SPEF)"
} else {
  puts "analysis: no parasitics, only the leakage of this corner is used"
}

set corner $::env(POWER_CORNER)
set scene [sta::cmd_scene]
set started [clock seconds]
proc progress {message} {
  puts "analysis: \[[expr {[clock seconds] - $::started}] s\] $message"
}

# Class of each cell as the power report counts it. The clock network is
# known only once the first report has run, so the classes are found after
# it.
proc cell_classes {} {
  set registers [dict create]
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  set classes {}
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
      set class macro
    } else {
      set class clock
      set pins [$inst pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver] && ![sta::is_clock $pin]} {
          set class [expr {[dict exists $registers $name] ? "sequential" : "combinational"}]
          break
        }
      }
      $pins finish
    }
    lappend classes [list $inst $name $master $class]
  }
  return $classes
}

set classes ""
foreach load $::env(POWER_LOADS) {
  set prefix $::env(POWER_WORK)/$corner.$load
  read_saif -scope pucch_det_tb/dut $::env(POWER_WORK)/$load.saif
  report_activity_annotation > $prefix.annotation

  # whole design, then the SRAMs alone
  report_power -digits 4 > $prefix.txt
  report_power -digits 4 -format json > $prefix.json
  report_power -digits 4 -instances [get_cells -filter "ref_name =~ fake*" *] > $prefix.macros
  progress "$load: design reports written"

  if {$classes eq ""} {
    set classes [cell_classes]
    progress "[llength $classes] cells classed"
  }

  # every cell: master, class, internal, switching and leakage power in W
  set out [open $prefix.cells w]
  foreach entry $classes {
    lassign $entry inst name master class
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $out "$name $master $class $internal $switching $leakage"
  }
  close $out
  progress "$load: power of each cell in $prefix.cells"
}
