# Timing view of one corner

source flow/common_cts.tcl
set corner $::env(VIEW_CORNER)
open_corners 13_final $corner
set views $::build/views
file mkdir $views

# Leave out the input drivers, because the model would count the driving
# cell into every arc from a port.
set source [open $::env(FUNC_SDC)]
set undriven $views/func_undriven.sdc
set copy [open $undriven w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_tree_constraints $undriven
read_spef $::build/final.spef

# write the model
write_timing_model -corner $corner -library_name $::env(DESIGN_TOP)_$corner $views/$::env(DESIGN_TOP)_$corner.lib
puts "liberty: wrote $views/$::env(DESIGN_TOP)_$corner.lib"
