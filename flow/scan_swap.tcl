# Scan flop swap

source flow/common.tcl
open_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en net"
}

# Replace every DFFHQN by the SDFH of the same drive and threshold, under
# the same name. Both store the complement of their data and drive QN only,
# so no net changes polarity. The scan input stays open until the chains
# are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# refuse any flop that is left without scan
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    error "scan_swap: [$inst getName] is a [$master getName] with no scan twin"
  }
}
puts "scan_swap: $swapped flops now scan flops"

check_supplies
save_stage 4_scan_swap
