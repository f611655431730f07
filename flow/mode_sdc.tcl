# Constraints of one mode as applied to the final layout

source flow/common_cts.tcl
set mode $::env(VIEW_MODE)
open_corners 13_final slow
set views $::build/views
file mkdir $views

read_tree_constraints [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
write_sdc $views/$::env(DESIGN_TOP)_$mode.sdc
puts "mode_sdc: wrote $views/$::env(DESIGN_TOP)_$mode.sdc"
