name,figure,value
pucch_det,bench_idle_end_ns,10734
pucch_det,bench_idle_start_ns,66
pucch_det,bench_load_end_ns,37721
pucch_det,bench_load_start_ns,10915
pucch_det,bench_rb_interval_cycles,222
pucch_det,bench_slot_latency_cycles,10257
pucch_det,cell_area_um2,23538.8
pucch_det,core_area_um2,61837.9
pucch_det,die_area_um2,64049.4
pucch_det,excepted_endpoints,540
pucch_det,exceptions,29
pucch_det,hold_slack_ns,0.009403
pucch_det,max_delays_ns,10.889
pucch_det,period_ns,0.889
pucch_det,power_mw,53.8386
pucch_det,setup_slack_ns,0.028524
pucch_det,synth_cells,112020
pucch_det,timed_endpoints,157889
pucch_det,wire_length_um,1.0344e+06
pucch_det_eco,bench_idle_end_ns,10734
pucch_det_eco,bench_idle_start_ns,66
pucch_det_eco,bench_load_end_ns,37791
pucch_det_eco,bench_load_start_ns,10984
pucch_det_eco,bench_rb_interval_cycles,222
pucch_det_eco,bench_slot_latency_cycles,10257
pucch_det_eco,cell_area_um2,23511.4
pucch_det_eco,core_area_um2,61837.9
pucch_det_eco,die_area_um2,64049.4
pucch_det_eco,excepted_endpoints,540
pucch_det_eco,exceptions,29
pucch_det_eco,hold_slack_ns,0.008816
pucch_det_eco,max_delays_ns,10.889
pucch_det_eco,period_ns,0.889
pucch_det_eco,power_mw,53.222
pucch_det_eco,setup_slack_ns,0.026572
pucch_det_eco,synth_cells,111020
pucch_det_eco,timed_endpoints,157032
pucch_det_eco,wire_length_um,1.0882e+06
pucch_det_group,bench_idle_end_ns,10734
pucch_det_group,bench_idle_start_ns,66
pucch_det_group,bench_load_end_ns,37791
pucch_det_group,bench_load_start_ns,10984
pucch_det_group,bench_rb_interval_cycles,222
pucch_det_group,bench_slot_latency_cycles,10257
pucch_det_group,cell_area_um2,23703.6
pucch_det_group,core_area_um2,61837.9
pucch_det_group,die_area_um2,64049.4
pucch_det_group,excepted_endpoints,540
pucch_det_group,exceptions,29
pucch_det_group,hold_slack_ns,0.009605
pucch_det_group,max_delays_ns,10.889
pucch_det_group,period_ns,0.889
pucch_det_group,power_mw,53.9723
pucch_det_group,setup_slack_ns,0.030189
pucch_det_group,synth_cells,112644
pucch_det_group,timed_endpoints,157886
pucch_det_group,wire_length_um,1.02191e+06
