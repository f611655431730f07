# Scan shift mode

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# Every port is timed to 30% of its clock, as the tester drives them all.
set core_inputs [get_ports {smp_valid smp_data[*] smp_tag[*] res_ready core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {smp_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]

# core_clk ports
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# cfg_clk ports
set_input_delay {*}$cfg_edge -max 3000 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 3000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# scan enable on both clocks
# scan_en is left free, so that its transition is timed to every scan flop,
# clock gate and SRAM enable that it reaches, for the turn from shift to
# capture and back.
set_input_delay {*}$core_edge -max 3000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_edge -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_edge -min 0 -add_delay [get_ports scan_en]

# crossings from cfg_clk into core_clk

# The arm requests are levels that cdc_sync samples, so only a bound of
# one clock period is kept on the first stage, and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins u_arm_sync.stage1*/D]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins u_arm_sync.stage1*/D]

# The event acknowledges return as levels through cdc_sync, bounded to one
# clock period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins g_event*.u_event.u_ack_sync.stage1*/D]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins g_event*.u_event.u_ack_sync.stage1*/D]

# The armed fields stay unchanged in cfg_clk while the arm request is high,
# and grid_wr captures them on the synchronized request, so they need only
# arrive within one clock period. Hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins u_grid_wr.g_half*.captured*/D]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins u_grid_wr.g_half*.captured*/D]

# crossings from core_clk into cfg_clk

# The ownership levels are sampled by cdc_sync, bounded to one clock
# period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_own_sync.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_own_sync.stage1*/D]

# The core reset level is sampled by cdc_sync for the status register,
# bounded to one clock period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_core_reset_sync.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_core_reset_sync.stage1*/D]

# The error event requests are levels held until acknowledged, bounded to
# one clock period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins g_event*.u_event.u_req_sync.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins g_event*.u_event.u_req_sync.stage1*/D]

# The drop and slot counters cross in Gray code, so their bits must arrive
# within one clock period of each other. Hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_drop_sync.stage1*/D u_slot_sync.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_drop_sync.stage1*/D u_slot_sync.stage1*/D}]
