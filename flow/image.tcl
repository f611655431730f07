# Picture of a layout

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Draw the outlines of cells and macros, and the signal wires of a routed
# layout when IMAGE_ROUTING is set. Supply nets are left out.
set routing [expr {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING)}]
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  set shown [expr {$routing && $control ni {Layers/M1 Layers/M8 Layers/M9}}]
  lappend options -display_option [list $control $shown]
}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
