# Port slacks of the block, flat or through its Liberty view

set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set constraints $::env(VIEW_CONSTRAINTS)

# Flat: the final layout with the functional constraints, less the input
# drivers and the port budgets, which the constraints step replaces.
if {$side eq "flat"} {
  source flow/common_cts.tcl
  open_corners 13_final $corner
  set source [open $::env(FUNC_SDC)]
  set bare $constraints/func_bare_$corner.sdc
  set copy [open $bare w]
  foreach line [split [read $source] "\n"] {
    regexp {^\s*(\S*)} $line -> word
    if {$word ni {set_driving_cell set_input_delay set_output_delay}} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  read_tree_constraints $bare
  read_spef $::build/final.spef
} elseif {$side eq "view"} {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design view_top
  read_sdc $constraints/view.sdc

  # Propagate the clocks, as a chip does once its tree is built. With an
  # ideal clock the timer takes the clock as already at the block's
  # registers and subtracts the view's clock tree delay.
  set_propagated_clock [all_clocks]
} else {
  error "view_timing: VIEW_SIDE is flat or view, not $side"
}

# Time every port from the clock's edge at its port, with no uncertainty.
read_sdc $constraints/ports.sdc
set_clock_uncertainty 0 [all_clocks]

# worst slack of each port, late and early
set report [open $::env(VIEW_REPORT) w]
foreach {direction ports from_or_to} [list input [all_inputs -no_clocks] -from output [all_outputs] -to] {
  foreach port $ports {
    set name [get_full_name $port]
    foreach check {max min} {
      with_output_to_variable text [list report_checks $from_or_to $port -path_delay $check -format slack_only]
      set worst none
      foreach {match slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $report "$name $direction $check $worst"
    }
  }
}
close $report
puts "view_timing: wrote the $side slacks at $corner to $::env(VIEW_REPORT)"
