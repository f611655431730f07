# Change list of release 2.1: the sequence group check on spare cells
#
# Nets of release 2.0 are named as in its final layout:
#   net1165    register reset, active high (rst_n of u_cfg_regs)
#   _082320_   D of u_cfg_regs.table_write_q: rst_n and a table write taken
#   _033215_   a write to ERROR
#   _033084_   the address is not ERROR
#   _033072_   the address is not ID
#   _083594_   not (rst_n and a read)
#   net1       cfg_addr[0]
#   net19 to net22   cfg_wdata[15] to cfg_wdata[18]
#   net44      cfg_wdata[9]
#
# Each spare is the nearest free one of its role to the cells named by
# "near". A gate's output drives a new net of the gate's name, and "out:NAME"
# reads it. The flop keeps its clock, scan enable and scan chain, and
# "out:NAME" reads its QN net, the inverse of the GROUP bit.

near u_cfg_regs.error[0]$_DFF_P_ u_cfg_regs.error[8]$_DFF_P_ u_cfg_regs.cfg_rdata[0]$_SDFF_PP0_ u_cfg_regs.cfg_rdata[1]$_SDFF_PP0_ u_cfg_regs.cfg_rdata[9]$_SDFF_PP0_

# GROUP bit, set by a table write of group 30 or 31 to word 0
gate  group_upper_low   nand2  A=net:net22  B=net:net21
gate  group_lower_low   nand2  A=net:net20  B=net:net19
gate  group_ones        nor2   A=out:group_upper_low  B=out:group_lower_low
gate  group_write_low   nand2  A=out:group_ones  B=net:_082320_

# GROUP bit, held until a write of 1 clears it or the register reset
gate  group_hold        aoi    A1=net:net44  A2=net:_033215_  B=out:group_flag
gate  group_hold_low    nand2  A=net:net1165  B=out:group_hold

# next state: rst_n and (set or held)
gate  group_next        oai    A1=out:group_write_low  A2=net:net1  B1=out:group_hold_low  B2=tie:low
flop  group_flag        D=out:group_next

# ERROR read: bit 9 joins the read data
gate  group_read        nor2   A=net:_083594_  B=net:_033084_
gate  group_read_low    inverter  A=out:group_read
gate  read9_old_low     inverter  A=net:_083644_
gate  read9_next        oai    A1=out:group_read_low  A2=out:group_flag  B1=out:read9_old_low  B2=tie:low
move  u_cfg_regs.cfg_rdata[9]$_SDFF_PP0_/D  out:read9_next

# ID read: 0x50430002, bit 1 set and bit 0 clear
gate  id_read           nor2   A=net:_083594_  B=net:_033072_
gate  read1_low         nor2   A=net:_083607_  B=out:id_read
gate  read1_next        inverter  A=out:read1_low
move  u_cfg_regs.cfg_rdata[1]$_SDFF_PP0_/D  out:read1_next
move  _121019_/C  tie:high
