# Power grid

source flow/common.tcl
open_stage 2_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the M1 and M2 rails up to M8 and M9 straps at
# the chip's pitch, which also carry the block's supply pins.
set top_pitch $::env(TOP_STRAP_PITCH)
set top_width $::env(TOP_STRAP_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset $::env(M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $::env(M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing 2.0 -pitch $top_pitch -offset $::env(M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing 2.0 -pitch $top_pitch -offset $::env(M9_OFFSET)

# Space the cuts above M6 apart, because the default via arrays there are
# closer than the DRC deck allows.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAMs' M4 supply pins from M5 straps over each macro, tied into
# the M6 straps of the core grid.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -grid_over_pg_pins -halo $::env(MACRO_HALO)
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# build
pdngen

# check every supply pin and both nets
check_supplies

save_stage 3_pdn
