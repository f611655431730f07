# Power of one testbench run

# cells and SRAMs, typical libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Take the routed netlist with its extracted parasitics where there is a
# SPEF, else the placed DEF with parasitics estimated from placement.
if {$::env(POWER_SPEF) ne ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(DESIGN_TOP)
  read_sdc $::env(FUNC_SDC)
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  read_def $::env(POWER_DEF)
  read_sdc $::env(FUNC_SDC)
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement
  puts "power: parasitics estimated from the placement in $::env(POWER_DEF)"
}

# activity of the run's window
read_saif -scope pucch_det_tb/dut $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_REPORT).annotation

# whole design, then the SRAMs alone
report_power -digits 4 > $::env(POWER_REPORT).txt
report_power -digits 4 -format json > $::env(POWER_REPORT).json
report_power -digits 4 -instances [get_cells -filter "ref_name =~ fake*" *] > $::env(POWER_REPORT).macros
puts "power: reports in $::env(POWER_REPORT).*"
