name,figure,value
gcu,bench_cycles,7105
gcu,bench_merged_stride_consecutive_epc,7.85
gcu,bench_merged_stride_epc,7.85
gcu,bench_merged_stride_repeated_epc,8
gcu,bench_scattered_epc,4
gcu,bench_scattered_new_epc,4
gcu,bench_scattered_repeated_epc,4
gcu,bench_unit_stride_consecutive_epc,7.98
gcu,bench_unit_stride_epc,7.98
gcu,bench_unit_stride_repeated_epc,8
gcu,cell_area_um2,8241.29
gcu,core_area_um2,100033
gcu,die_area_um2,102848
gcu,excepted_endpoints,98
gcu,exceptions,12
gcu,hold_slack_ns,0.012801
gcu,max_delays_ns,1.25
gcu,period_ns,1.25
gcu,setup_slack_ns,0.149773
gcu,synth_cells,40226
gcu,timed_endpoints,44426
gcu,wire_length_um,575070
gcu_chan,bench_cycles,7105
gcu_chan,bench_merged_stride_consecutive_epc,7.85
gcu_chan,bench_merged_stride_epc,7.85
gcu_chan,bench_merged_stride_repeated_epc,8
gcu_chan,bench_scattered_epc,4
gcu_chan,bench_scattered_new_epc,4
gcu_chan,bench_scattered_repeated_epc,4
gcu_chan,bench_unit_stride_consecutive_epc,7.98
gcu_chan,bench_unit_stride_epc,7.98
gcu_chan,bench_unit_stride_repeated_epc,8
gcu_chan,cell_area_um2,6144.16
gcu_chan,core_area_um2,13122
gcu_chan,die_area_um2,14190.4
gcu_chan,excepted_endpoints,0
gcu_chan,exceptions,2
gcu_chan,hold_slack_ns,0.010865
gcu_chan,period_ns,1.25
gcu_chan,power_mw,31.8092
gcu_chan,setup_slack_ns,0.181968
gcu_chan,synth_cells,27448
gcu_chan,timed_endpoints,39414
gcu_chan,wire_length_um,254259
