# Scan flop swap

source flow/common.tcl
open_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en net"
}

# Drive the flops' scan enables from a buffer of their own, so that design
# repair builds them a tree apart from the clock gates' test enables and
# the SRAM controls, which scan_en also drives. Repair removes the buffer
# unless it is marked dont-touch.
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_enable_buffer]
[$enable_buffer findITerm A] connect $scan_enable
set flop_enable [odb::dbNet_create $block scan_enable_flops]
[$enable_buffer findITerm Y] connect $flop_enable
$enable_buffer setDoNotTouch 1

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
  [$flop findITerm SE] connect $flop_enable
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
