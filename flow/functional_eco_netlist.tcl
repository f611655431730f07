# Netlist of the routed database before fill, for the functional ECO

source flow/common.tcl
set ::build $::env(ECO_SOURCE_BUILD)
open_stage $::env(ECO_SOURCE_STAGE)
write_verilog $::env(ECO_OLD_NETLIST)
puts "functional eco: wrote $::env(ECO_OLD_NETLIST)"

# the start of the frozen comparison
write_def $::env(ECO_START_DEF)
puts "functional eco: wrote $::env(ECO_START_DEF)"
