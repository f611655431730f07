# Global placement

source flow/common.tcl
open_stage 4_scan_swap
read_constraints
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# Stop on endpoints that no constraint times. Scan inputs are still open
# here, since the chains are stitched after placement, so they are left out.
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set said [utl::teeStringEnd]
set open_scan 0
set untimed {}
foreach line [split $said "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  set pin [[ord::get_db_block] findITerm $endpoint]
  if {[string match */SI $endpoint] && $pin ne "NULL" && [$pin getNet] eq "NULL"} {
    incr open_scan
  } else {
    lappend untimed $endpoint
  }
}
if {[regexp {There are ([0-9]+) unconstrained} $said -> total] && $total != $open_scan + [llength $untimed]} {
  error "place: the list of unconstrained endpoints could not be read"
}
if {[llength $untimed]} {
  error "place: [llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
}
puts "place: no unconstrained endpoint but $open_scan open scan inputs"

# buffer the ports
buffer_ports -inputs -outputs

# place
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design

# report
report_worst_slack -max > $::reports/5_place_timing.txt
report_tns >> $::reports/5_place_timing.txt
report_checks -path_delay max -group_path_count 5 >> $::reports/5_place_timing.txt
report_units $::reports/5_timing_by_unit.txt
puts "place: [string map {"\n" ", "} [string trim [with_output_to_variable text {report_worst_slack -max; report_tns}; set text]]]"

check_supplies 0
save_stage 5_place
write_def $::build/5_place.def
write_verilog $::build/5_place.v
