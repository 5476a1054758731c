name,figure,value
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
gcu_chan,cell_area_um2,6622.53
gcu_chan,core_area_um2,14273.4
gcu_chan,die_area_um2,15390.5
gcu_chan,excepted_endpoints,0
gcu_chan,exceptions,2
gcu_chan,hold_slack_ns,0.007663
gcu_chan,period_ns,1.25
gcu_chan,power_mw,32.0834
gcu_chan,setup_slack_ns,0.177357
gcu_chan,synth_cells,30902
gcu_chan,timed_endpoints,42318
gcu_chan,wire_length_um,283396
