# Paths of the functional ECO on its final layout

source flow/common_cts.tcl
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set spef $::env(PATHS_SPEF)
set output $::env(PATHS_REPORT)

# Time one corner in one mode, with the wires ahead of the constraints.
open_corners 13_final [list $corner]
read_spef $spef
read_tree_constraints [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

# the new registers, the registers whose next state changed, and the cells
# of the patch
set new_flops [get_cells {u_mac_array.read_shift* u_cov_acc.g_slot*.held_sample_exponent* u_cov_acc.rb_value_bits*}]
set changed [get_cells {u_mac_array.buffer* u_glrt.issue_item*}]
set patch [get_cells eco_cell_*]
set file [open $output w]
puts $file "eco paths: $mode mode, $corner corner, $check, wires from $spef"
puts $file "new registers [llength $new_flops], changed registers [llength $changed], patch cells [llength $patch]"
foreach {label args} [list \
    "from the new registers" [list -from $new_flops] \
    "to the new registers" [list -to $new_flops] \
    "to the changed registers" [list -to $changed] \
    "through the patch's cells" [list -through $patch]] {
  with_output_to_variable text {report_checks -path_delay $delay {*}$args -format slack_only}
  set worst ""
  foreach {match slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $file [format "%-28s worst %s slack %s ps" $label $check $worst]
}
close $file
report_checks -path_delay $delay -to $changed -fields {fanout} >> $output
report_checks -path_delay $delay -from $new_flops -fields {fanout} >> $output
puts "eco paths: $output"
