name,figure,value
gcu,bench_cycles,114561
gcu,bench_large_stride_128_epc,2
gcu,bench_large_stride_16384_epc,1
gcu,bench_large_stride_256_epc,1
gcu,bench_large_stride_4096_epc,1
gcu,bench_large_stride_512_epc,1
gcu,bench_merged_stride_consecutive_epc,8
gcu,bench_merged_stride_epc,8
gcu,bench_merged_stride_repeated_epc,8
gcu,bench_merged_stride_straddling_epc,8
gcu,bench_scattered_epc,4
gcu,bench_scattered_new_draw1_epc,4
gcu,bench_scattered_new_draw2_epc,4
gcu,bench_scattered_new_draw3_epc,4
gcu,bench_scattered_repeated_draw1_epc,4
gcu,bench_scattered_repeated_draw2_epc,4
gcu,bench_scattered_repeated_draw3_epc,4
gcu,bench_stride_16_consecutive_epc,8
gcu,bench_stride_16_offset_40_consecutive_epc,8
gcu,bench_stride_16_offset_40_repeated_epc,8
gcu,bench_stride_16_repeated_epc,8
gcu,bench_stride_16_straddling_epc,8
gcu,bench_stride_24_consecutive_epc,8
gcu,bench_stride_24_offset_40_consecutive_epc,8
gcu,bench_stride_24_offset_40_repeated_epc,8
gcu,bench_stride_24_repeated_epc,8
gcu,bench_stride_24_straddling_epc,8
gcu,bench_stride_32_consecutive_epc,8
gcu,bench_stride_32_repeated_epc,8
gcu,bench_stride_32_straddling_epc,8
gcu,bench_unit_stride_consecutive_epc,8
gcu,bench_unit_stride_epc,8
gcu,bench_unit_stride_offset_40_consecutive_epc,8
gcu,bench_unit_stride_offset_40_repeated_epc,8
gcu,bench_unit_stride_offset_8_consecutive_epc,8
gcu,bench_unit_stride_offset_8_repeated_epc,8
gcu,bench_unit_stride_repeated_epc,8
gcu,bench_unit_stride_straddling_epc,8
gcu,cell_area_um2,8506.69
gcu,core_area_um2,106185
gcu,die_area_um2,109169
gcu,excepted_endpoints,98
gcu,exceptions,12
gcu,hold_slack_ns,0.013126
gcu,max_delays_ns,1.25
gcu,period_ns,1.25
gcu,power_mw,189.887
gcu,setup_slack_ns,0.111355
gcu,synth_cells,39860
gcu,timed_endpoints,44426
gcu,wire_length_um,612267
gcu_1_2,bench_cycles,404065
gcu_1_2,bench_large_stride_128_epc,2
gcu_1_2,bench_large_stride_16384_epc,1
gcu_1_2,bench_large_stride_256_epc,1
gcu_1_2,bench_large_stride_4096_epc,1
gcu_1_2,bench_large_stride_512_epc,1
gcu_1_2,bench_long_cycles,408561
gcu_1_2,bench_long_large_stride_128_epc,2
gcu_1_2,bench_long_large_stride_16384_epc,1
gcu_1_2,bench_long_large_stride_256_epc,1
gcu_1_2,bench_long_large_stride_4096_epc,1
gcu_1_2,bench_long_large_stride_512_epc,1
gcu_1_2,bench_long_merged_stride_consecutive_epc,8
gcu_1_2,bench_long_merged_stride_epc,8
gcu_1_2,bench_long_merged_stride_repeated_epc,8
gcu_1_2,bench_long_merged_stride_straddling_epc,8
gcu_1_2,bench_long_scattered_epc,4
gcu_1_2,bench_long_scattered_new_draw1_epc,4
gcu_1_2,bench_long_scattered_new_draw2_epc,4
gcu_1_2,bench_long_scattered_new_draw3_epc,4
gcu_1_2,bench_long_scattered_repeated_draw1_epc,4
gcu_1_2,bench_long_scattered_repeated_draw2_epc,4
gcu_1_2,bench_long_scattered_repeated_draw3_epc,4
gcu_1_2,bench_long_stride_16_consecutive_epc,8
gcu_1_2,bench_long_stride_16_offset_16_consecutive_epc,8
gcu_1_2,bench_long_stride_16_offset_16_repeated_epc,8
gcu_1_2,bench_long_stride_16_offset_24_consecutive_epc,8
gcu_1_2,bench_long_stride_16_offset_24_repeated_epc,8
gcu_1_2,bench_long_stride_16_offset_40_consecutive_epc,8
gcu_1_2,bench_long_stride_16_offset_40_repeated_epc,8
gcu_1_2,bench_long_stride_16_repeated_epc,8
gcu_1_2,bench_long_stride_16_straddling_epc,8
gcu_1_2,bench_long_stride_24_consecutive_epc,8
gcu_1_2,bench_long_stride_24_offset_40_consecutive_epc,8
gcu_1_2,bench_long_stride_24_offset_40_repeated_epc,8
gcu_1_2,bench_long_stride_24_repeated_epc,8
gcu_1_2,bench_long_stride_24_straddling_epc,8
gcu_1_2,bench_long_stride_32_consecutive_epc,8
gcu_1_2,bench_long_stride_32_offset_32_consecutive_epc,7.757
gcu_1_2,bench_long_stride_32_offset_32_repeated_epc,7.757
gcu_1_2,bench_long_stride_32_repeated_epc,8
gcu_1_2,bench_long_stride_32_straddling_epc,8
gcu_1_2,bench_long_unit_stride_consecutive_epc,8
gcu_1_2,bench_long_unit_stride_epc,8
gcu_1_2,bench_long_unit_stride_offset_16_consecutive_epc,8
gcu_1_2,bench_long_unit_stride_offset_16_repeated_epc,8
gcu_1_2,bench_long_unit_stride_offset_24_consecutive_epc,8
gcu_1_2,bench_long_unit_stride_offset_24_repeated_epc,8
gcu_1_2,bench_long_unit_stride_offset_32_consecutive_epc,8
gcu_1_2,bench_long_unit_stride_offset_32_repeated_epc,8
gcu_1_2,bench_long_unit_stride_offset_40_consecutive_epc,8
gcu_1_2,bench_long_unit_stride_offset_40_repeated_epc,8
gcu_1_2,bench_long_unit_stride_offset_48_consecutive_epc,8
gcu_1_2,bench_long_unit_stride_offset_48_repeated_epc,8
gcu_1_2,bench_long_unit_stride_offset_56_consecutive_epc,8
gcu_1_2,bench_long_unit_stride_offset_56_repeated_epc,8
gcu_1_2,bench_long_unit_stride_offset_8_consecutive_epc,8
gcu_1_2,bench_long_unit_stride_offset_8_repeated_epc,8
gcu_1_2,bench_long_unit_stride_repeated_epc,8
gcu_1_2,bench_long_unit_stride_straddling_epc,8
gcu_1_2,bench_merged_stride_consecutive_epc,8
gcu_1_2,bench_merged_stride_epc,8
gcu_1_2,bench_merged_stride_repeated_epc,8
gcu_1_2,bench_merged_stride_straddling_epc,8
gcu_1_2,bench_scattered_epc,4
gcu_1_2,bench_scattered_new_draw1_epc,4
gcu_1_2,bench_scattered_new_draw2_epc,4
gcu_1_2,bench_scattered_new_draw3_epc,4
gcu_1_2,bench_scattered_repeated_draw1_epc,4
gcu_1_2,bench_scattered_repeated_draw2_epc,4
gcu_1_2,bench_scattered_repeated_draw3_epc,4
gcu_1_2,bench_stride_16_consecutive_epc,8
gcu_1_2,bench_stride_16_offset_16_consecutive_epc,8
gcu_1_2,bench_stride_16_offset_16_repeated_epc,8
gcu_1_2,bench_stride_16_offset_24_consecutive_epc,8
gcu_1_2,bench_stride_16_offset_24_repeated_epc,8
gcu_1_2,bench_stride_16_offset_40_consecutive_epc,8
gcu_1_2,bench_stride_16_offset_40_repeated_epc,8
gcu_1_2,bench_stride_16_repeated_epc,8
gcu_1_2,bench_stride_16_straddling_epc,8
gcu_1_2,bench_stride_24_consecutive_epc,8
gcu_1_2,bench_stride_24_offset_40_consecutive_epc,8
gcu_1_2,bench_stride_24_offset_40_repeated_epc,8
gcu_1_2,bench_stride_24_repeated_epc,8
gcu_1_2,bench_stride_24_straddling_epc,8
gcu_1_2,bench_stride_32_consecutive_epc,8
gcu_1_2,bench_stride_32_offset_32_consecutive_epc,7.757
gcu_1_2,bench_stride_32_offset_32_repeated_epc,7.757
gcu_1_2,bench_stride_32_repeated_epc,8
gcu_1_2,bench_stride_32_straddling_epc,8
gcu_1_2,bench_unit_stride_consecutive_epc,8
gcu_1_2,bench_unit_stride_epc,8
gcu_1_2,bench_unit_stride_offset_16_consecutive_epc,8
gcu_1_2,bench_unit_stride_offset_16_repeated_epc,8
gcu_1_2,bench_unit_stride_offset_24_consecutive_epc,8
gcu_1_2,bench_unit_stride_offset_24_repeated_epc,8
gcu_1_2,bench_unit_stride_offset_32_consecutive_epc,8
gcu_1_2,bench_unit_stride_offset_32_repeated_epc,8
gcu_1_2,bench_unit_stride_offset_40_consecutive_epc,8
gcu_1_2,bench_unit_stride_offset_40_repeated_epc,8
gcu_1_2,bench_unit_stride_offset_48_consecutive_epc,8
gcu_1_2,bench_unit_stride_offset_48_repeated_epc,8
gcu_1_2,bench_unit_stride_offset_56_consecutive_epc,8
gcu_1_2,bench_unit_stride_offset_56_repeated_epc,8
gcu_1_2,bench_unit_stride_offset_8_consecutive_epc,8
gcu_1_2,bench_unit_stride_offset_8_repeated_epc,8
gcu_1_2,bench_unit_stride_repeated_epc,8
gcu_1_2,bench_unit_stride_straddling_epc,8
gcu_1_2,cell_area_um2,8094.03
gcu_1_2,core_area_um2,106185
gcu_1_2,die_area_um2,109169
gcu_1_2,excepted_endpoints,98
gcu_1_2,exceptions,12
gcu_1_2,hold_slack_ns,0.002596
gcu_1_2,max_delays_ns,1.25
gcu_1_2,period_ns,1.25
gcu_1_2,power_mw,190.557
gcu_1_2,setup_slack_ns,0.126281
gcu_1_2,synth_cells,39858
gcu_1_2,timed_endpoints,44430
gcu_1_2,wire_length_um,632127
gcu_chan,bench_cycles,114561
gcu_chan,bench_large_stride_128_epc,2
gcu_chan,bench_large_stride_16384_epc,1
gcu_chan,bench_large_stride_256_epc,1
gcu_chan,bench_large_stride_4096_epc,1
gcu_chan,bench_large_stride_512_epc,1
gcu_chan,bench_merged_stride_consecutive_epc,8
gcu_chan,bench_merged_stride_epc,8
gcu_chan,bench_merged_stride_repeated_epc,8
gcu_chan,bench_merged_stride_straddling_epc,8
gcu_chan,bench_scattered_epc,4
gcu_chan,bench_scattered_new_draw1_epc,4
gcu_chan,bench_scattered_new_draw2_epc,4
gcu_chan,bench_scattered_new_draw3_epc,4
gcu_chan,bench_scattered_repeated_draw1_epc,4
gcu_chan,bench_scattered_repeated_draw2_epc,4
gcu_chan,bench_scattered_repeated_draw3_epc,4
gcu_chan,bench_stride_16_consecutive_epc,8
gcu_chan,bench_stride_16_offset_40_consecutive_epc,8
gcu_chan,bench_stride_16_offset_40_repeated_epc,8
gcu_chan,bench_stride_16_repeated_epc,8
gcu_chan,bench_stride_16_straddling_epc,8
gcu_chan,bench_stride_24_consecutive_epc,8
gcu_chan,bench_stride_24_offset_40_consecutive_epc,8
gcu_chan,bench_stride_24_offset_40_repeated_epc,8
gcu_chan,bench_stride_24_repeated_epc,8
gcu_chan,bench_stride_24_straddling_epc,8
gcu_chan,bench_stride_32_consecutive_epc,8
gcu_chan,bench_stride_32_repeated_epc,8
gcu_chan,bench_stride_32_straddling_epc,8
gcu_chan,bench_unit_stride_consecutive_epc,8
gcu_chan,bench_unit_stride_epc,8
gcu_chan,bench_unit_stride_offset_40_consecutive_epc,8
gcu_chan,bench_unit_stride_offset_40_repeated_epc,8
gcu_chan,bench_unit_stride_offset_8_consecutive_epc,8
gcu_chan,bench_unit_stride_offset_8_repeated_epc,8
gcu_chan,bench_unit_stride_repeated_epc,8
gcu_chan,bench_unit_stride_straddling_epc,8
gcu_chan,cell_area_um2,6064.23
gcu_chan,core_area_um2,13164
gcu_chan,die_area_um2,14238.2
gcu_chan,excepted_endpoints,0
gcu_chan,exceptions,2
gcu_chan,hold_slack_ns,0.011178
gcu_chan,period_ns,1.25
gcu_chan,power_mw,32.6573
gcu_chan,setup_slack_ns,0.124046
gcu_chan,synth_cells,27618
gcu_chan,timed_endpoints,39478
gcu_chan,wire_length_um,258407
gcu_chan_1_2,bench_cycles,404065
gcu_chan_1_2,bench_large_stride_128_epc,2
gcu_chan_1_2,bench_large_stride_16384_epc,1
gcu_chan_1_2,bench_large_stride_256_epc,1
gcu_chan_1_2,bench_large_stride_4096_epc,1
gcu_chan_1_2,bench_large_stride_512_epc,1
gcu_chan_1_2,bench_long_cycles,408561
gcu_chan_1_2,bench_long_large_stride_128_epc,2
gcu_chan_1_2,bench_long_large_stride_16384_epc,1
gcu_chan_1_2,bench_long_large_stride_256_epc,1
gcu_chan_1_2,bench_long_large_stride_4096_epc,1
gcu_chan_1_2,bench_long_large_stride_512_epc,1
gcu_chan_1_2,bench_long_merged_stride_consecutive_epc,8
gcu_chan_1_2,bench_long_merged_stride_epc,8
gcu_chan_1_2,bench_long_merged_stride_repeated_epc,8
gcu_chan_1_2,bench_long_merged_stride_straddling_epc,8
gcu_chan_1_2,bench_long_scattered_epc,4
gcu_chan_1_2,bench_long_scattered_new_draw1_epc,4
gcu_chan_1_2,bench_long_scattered_new_draw2_epc,4
gcu_chan_1_2,bench_long_scattered_new_draw3_epc,4
gcu_chan_1_2,bench_long_scattered_repeated_draw1_epc,4
gcu_chan_1_2,bench_long_scattered_repeated_draw2_epc,4
gcu_chan_1_2,bench_long_scattered_repeated_draw3_epc,4
gcu_chan_1_2,bench_long_stride_16_consecutive_epc,8
gcu_chan_1_2,bench_long_stride_16_offset_16_consecutive_epc,8
gcu_chan_1_2,bench_long_stride_16_offset_16_repeated_epc,8
gcu_chan_1_2,bench_long_stride_16_offset_24_consecutive_epc,8
gcu_chan_1_2,bench_long_stride_16_offset_24_repeated_epc,8
gcu_chan_1_2,bench_long_stride_16_offset_40_consecutive_epc,8
gcu_chan_1_2,bench_long_stride_16_offset_40_repeated_epc,8
gcu_chan_1_2,bench_long_stride_16_repeated_epc,8
gcu_chan_1_2,bench_long_stride_16_straddling_epc,8
gcu_chan_1_2,bench_long_stride_24_consecutive_epc,8
gcu_chan_1_2,bench_long_stride_24_offset_40_consecutive_epc,8
gcu_chan_1_2,bench_long_stride_24_offset_40_repeated_epc,8
gcu_chan_1_2,bench_long_stride_24_repeated_epc,8
gcu_chan_1_2,bench_long_stride_24_straddling_epc,8
gcu_chan_1_2,bench_long_stride_32_consecutive_epc,8
gcu_chan_1_2,bench_long_stride_32_offset_32_consecutive_epc,7.757
gcu_chan_1_2,bench_long_stride_32_offset_32_repeated_epc,7.757
gcu_chan_1_2,bench_long_stride_32_repeated_epc,8
gcu_chan_1_2,bench_long_stride_32_straddling_epc,8
gcu_chan_1_2,bench_long_unit_stride_consecutive_epc,8
gcu_chan_1_2,bench_long_unit_stride_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_16_consecutive_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_16_repeated_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_24_consecutive_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_24_repeated_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_32_consecutive_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_32_repeated_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_40_consecutive_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_40_repeated_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_48_consecutive_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_48_repeated_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_56_consecutive_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_56_repeated_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_8_consecutive_epc,8
gcu_chan_1_2,bench_long_unit_stride_offset_8_repeated_epc,8
gcu_chan_1_2,bench_long_unit_stride_repeated_epc,8
gcu_chan_1_2,bench_long_unit_stride_straddling_epc,8
gcu_chan_1_2,bench_merged_stride_consecutive_epc,8
gcu_chan_1_2,bench_merged_stride_epc,8
gcu_chan_1_2,bench_merged_stride_repeated_epc,8
gcu_chan_1_2,bench_merged_stride_straddling_epc,8
gcu_chan_1_2,bench_scattered_epc,4
gcu_chan_1_2,bench_scattered_new_draw1_epc,4
gcu_chan_1_2,bench_scattered_new_draw2_epc,4
gcu_chan_1_2,bench_scattered_new_draw3_epc,4
gcu_chan_1_2,bench_scattered_repeated_draw1_epc,4
gcu_chan_1_2,bench_scattered_repeated_draw2_epc,4
gcu_chan_1_2,bench_scattered_repeated_draw3_epc,4
gcu_chan_1_2,bench_stride_16_consecutive_epc,8
gcu_chan_1_2,bench_stride_16_offset_16_consecutive_epc,8
gcu_chan_1_2,bench_stride_16_offset_16_repeated_epc,8
gcu_chan_1_2,bench_stride_16_offset_24_consecutive_epc,8
gcu_chan_1_2,bench_stride_16_offset_24_repeated_epc,8
gcu_chan_1_2,bench_stride_16_offset_40_consecutive_epc,8
gcu_chan_1_2,bench_stride_16_offset_40_repeated_epc,8
gcu_chan_1_2,bench_stride_16_repeated_epc,8
gcu_chan_1_2,bench_stride_16_straddling_epc,8
gcu_chan_1_2,bench_stride_24_consecutive_epc,8
gcu_chan_1_2,bench_stride_24_offset_40_consecutive_epc,8
gcu_chan_1_2,bench_stride_24_offset_40_repeated_epc,8
gcu_chan_1_2,bench_stride_24_repeated_epc,8
gcu_chan_1_2,bench_stride_24_straddling_epc,8
gcu_chan_1_2,bench_stride_32_consecutive_epc,8
gcu_chan_1_2,bench_stride_32_offset_32_consecutive_epc,7.757
gcu_chan_1_2,bench_stride_32_offset_32_repeated_epc,7.757
gcu_chan_1_2,bench_stride_32_repeated_epc,8
gcu_chan_1_2,bench_stride_32_straddling_epc,8
gcu_chan_1_2,bench_unit_stride_consecutive_epc,8
gcu_chan_1_2,bench_unit_stride_epc,8
gcu_chan_1_2,bench_unit_stride_offset_16_consecutive_epc,8
gcu_chan_1_2,bench_unit_stride_offset_16_repeated_epc,8
gcu_chan_1_2,bench_unit_stride_offset_24_consecutive_epc,8
gcu_chan_1_2,bench_unit_stride_offset_24_repeated_epc,8
gcu_chan_1_2,bench_unit_stride_offset_32_consecutive_epc,8
gcu_chan_1_2,bench_unit_stride_offset_32_repeated_epc,8
gcu_chan_1_2,bench_unit_stride_offset_40_consecutive_epc,8
gcu_chan_1_2,bench_unit_stride_offset_40_repeated_epc,8
gcu_chan_1_2,bench_unit_stride_offset_48_consecutive_epc,8
gcu_chan_1_2,bench_unit_stride_offset_48_repeated_epc,8
gcu_chan_1_2,bench_unit_stride_offset_56_consecutive_epc,8
gcu_chan_1_2,bench_unit_stride_offset_56_repeated_epc,8
gcu_chan_1_2,bench_unit_stride_offset_8_consecutive_epc,8
gcu_chan_1_2,bench_unit_stride_offset_8_repeated_epc,8
gcu_chan_1_2,bench_unit_stride_repeated_epc,8
gcu_chan_1_2,bench_unit_stride_straddling_epc,8
gcu_chan_1_2,cell_area_um2,6103.45
gcu_chan_1_2,core_area_um2,13164
gcu_chan_1_2,die_area_um2,14238.2
gcu_chan_1_2,excepted_endpoints,0
gcu_chan_1_2,exceptions,2
gcu_chan_1_2,hold_slack_ns,0.004062
gcu_chan_1_2,period_ns,1.25
gcu_chan_1_2,power_mw,32.873
gcu_chan_1_2,setup_slack_ns,0.088257
gcu_chan_1_2,synth_cells,29228
gcu_chan_1_2,timed_endpoints,39646
gcu_chan_1_2,wire_length_um,269205
gcu_chan_eco,bench_cycles,144161
gcu_chan_eco,bench_large_stride_128_epc,2
gcu_chan_eco,bench_large_stride_16384_epc,1
gcu_chan_eco,bench_large_stride_256_epc,1
gcu_chan_eco,bench_large_stride_4096_epc,1
gcu_chan_eco,bench_large_stride_512_epc,1
gcu_chan_eco,bench_long_cycles,145449
gcu_chan_eco,bench_long_large_stride_128_epc,2
gcu_chan_eco,bench_long_large_stride_16384_epc,1
gcu_chan_eco,bench_long_large_stride_256_epc,1
gcu_chan_eco,bench_long_large_stride_4096_epc,1
gcu_chan_eco,bench_long_large_stride_512_epc,1
gcu_chan_eco,bench_long_merged_stride_consecutive_epc,8
gcu_chan_eco,bench_long_merged_stride_epc,8
gcu_chan_eco,bench_long_merged_stride_repeated_epc,8
gcu_chan_eco,bench_long_merged_stride_straddling_epc,8
gcu_chan_eco,bench_long_scattered_epc,4
gcu_chan_eco,bench_long_scattered_new_draw1_epc,4
gcu_chan_eco,bench_long_scattered_new_draw2_epc,4
gcu_chan_eco,bench_long_scattered_new_draw3_epc,4
gcu_chan_eco,bench_long_scattered_repeated_draw1_epc,4
gcu_chan_eco,bench_long_scattered_repeated_draw2_epc,4
gcu_chan_eco,bench_long_scattered_repeated_draw3_epc,4
gcu_chan_eco,bench_long_stride_16_consecutive_epc,8
gcu_chan_eco,bench_long_stride_16_offset_16_consecutive_epc,8
gcu_chan_eco,bench_long_stride_16_offset_16_repeated_epc,8
gcu_chan_eco,bench_long_stride_16_offset_24_consecutive_epc,8
gcu_chan_eco,bench_long_stride_16_offset_24_repeated_epc,8
gcu_chan_eco,bench_long_stride_16_offset_40_consecutive_epc,8
gcu_chan_eco,bench_long_stride_16_offset_40_repeated_epc,8
gcu_chan_eco,bench_long_stride_16_repeated_epc,8
gcu_chan_eco,bench_long_stride_16_straddling_epc,8
gcu_chan_eco,bench_long_stride_24_consecutive_epc,8
gcu_chan_eco,bench_long_stride_24_offset_40_consecutive_epc,8
gcu_chan_eco,bench_long_stride_24_offset_40_repeated_epc,8
gcu_chan_eco,bench_long_stride_24_repeated_epc,8
gcu_chan_eco,bench_long_stride_24_straddling_epc,8
gcu_chan_eco,bench_long_stride_32_consecutive_epc,8
gcu_chan_eco,bench_long_stride_32_offset_32_consecutive_epc,7.757
gcu_chan_eco,bench_long_stride_32_offset_32_repeated_epc,7.757
gcu_chan_eco,bench_long_stride_32_repeated_epc,8
gcu_chan_eco,bench_long_stride_32_straddling_epc,8
gcu_chan_eco,bench_long_unit_stride_consecutive_epc,8
gcu_chan_eco,bench_long_unit_stride_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_16_consecutive_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_16_repeated_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_24_consecutive_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_24_repeated_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_32_consecutive_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_32_repeated_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_40_consecutive_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_40_repeated_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_48_consecutive_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_48_repeated_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_56_consecutive_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_56_repeated_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_8_consecutive_epc,8
gcu_chan_eco,bench_long_unit_stride_offset_8_repeated_epc,8
gcu_chan_eco,bench_long_unit_stride_repeated_epc,8
gcu_chan_eco,bench_long_unit_stride_straddling_epc,8
gcu_chan_eco,bench_merged_stride_consecutive_epc,8
gcu_chan_eco,bench_merged_stride_epc,8
gcu_chan_eco,bench_merged_stride_repeated_epc,8
gcu_chan_eco,bench_merged_stride_straddling_epc,8
gcu_chan_eco,bench_scattered_epc,4
gcu_chan_eco,bench_scattered_new_draw1_epc,4
gcu_chan_eco,bench_scattered_new_draw2_epc,4
gcu_chan_eco,bench_scattered_new_draw3_epc,4
gcu_chan_eco,bench_scattered_repeated_draw1_epc,4
gcu_chan_eco,bench_scattered_repeated_draw2_epc,4
gcu_chan_eco,bench_scattered_repeated_draw3_epc,4
gcu_chan_eco,bench_stride_16_consecutive_epc,8
gcu_chan_eco,bench_stride_16_offset_16_consecutive_epc,8
gcu_chan_eco,bench_stride_16_offset_16_repeated_epc,8
gcu_chan_eco,bench_stride_16_offset_24_consecutive_epc,8
gcu_chan_eco,bench_stride_16_offset_24_repeated_epc,8
gcu_chan_eco,bench_stride_16_offset_40_consecutive_epc,8
gcu_chan_eco,bench_stride_16_offset_40_repeated_epc,8
gcu_chan_eco,bench_stride_16_repeated_epc,8
gcu_chan_eco,bench_stride_16_straddling_epc,8
gcu_chan_eco,bench_stride_24_consecutive_epc,8
gcu_chan_eco,bench_stride_24_offset_40_consecutive_epc,8
gcu_chan_eco,bench_stride_24_offset_40_repeated_epc,8
gcu_chan_eco,bench_stride_24_repeated_epc,8
gcu_chan_eco,bench_stride_24_straddling_epc,8
gcu_chan_eco,bench_stride_32_consecutive_epc,8
gcu_chan_eco,bench_stride_32_offset_32_consecutive_epc,7.757
gcu_chan_eco,bench_stride_32_offset_32_repeated_epc,7.757
gcu_chan_eco,bench_stride_32_repeated_epc,8
gcu_chan_eco,bench_stride_32_straddling_epc,8
gcu_chan_eco,bench_unit_stride_consecutive_epc,8
gcu_chan_eco,bench_unit_stride_epc,8
gcu_chan_eco,bench_unit_stride_offset_16_consecutive_epc,8
gcu_chan_eco,bench_unit_stride_offset_16_repeated_epc,8
gcu_chan_eco,bench_unit_stride_offset_24_consecutive_epc,8
gcu_chan_eco,bench_unit_stride_offset_24_repeated_epc,8
gcu_chan_eco,bench_unit_stride_offset_32_consecutive_epc,8
gcu_chan_eco,bench_unit_stride_offset_32_repeated_epc,8
gcu_chan_eco,bench_unit_stride_offset_40_consecutive_epc,8
gcu_chan_eco,bench_unit_stride_offset_40_repeated_epc,8
gcu_chan_eco,bench_unit_stride_offset_48_consecutive_epc,8
gcu_chan_eco,bench_unit_stride_offset_48_repeated_epc,8
gcu_chan_eco,bench_unit_stride_offset_56_consecutive_epc,8
gcu_chan_eco,bench_unit_stride_offset_56_repeated_epc,8
gcu_chan_eco,bench_unit_stride_offset_8_consecutive_epc,8
gcu_chan_eco,bench_unit_stride_offset_8_repeated_epc,8
gcu_chan_eco,bench_unit_stride_repeated_epc,8
gcu_chan_eco,bench_unit_stride_straddling_epc,8
gcu_chan_eco,cell_area_um2,6259.59
gcu_chan_eco,core_area_um2,13164
gcu_chan_eco,die_area_um2,14238.2
gcu_chan_eco,excepted_endpoints,0
gcu_chan_eco,exceptions,2
gcu_chan_eco,hold_slack_ns,0.007513
gcu_chan_eco,period_ns,1.25
gcu_chan_eco,power_mw,32.8975
gcu_chan_eco,setup_slack_ns,0.064661
gcu_chan_eco,synth_cells,28856
gcu_chan_eco,timed_endpoints,39542
gcu_chan_eco,wire_length_um,279720
gcu_eco,bench_cycles,144161
gcu_eco,bench_large_stride_128_epc,2
gcu_eco,bench_large_stride_16384_epc,1
gcu_eco,bench_large_stride_256_epc,1
gcu_eco,bench_large_stride_4096_epc,1
gcu_eco,bench_large_stride_512_epc,1
gcu_eco,bench_long_cycles,145449
gcu_eco,bench_long_large_stride_128_epc,2
gcu_eco,bench_long_large_stride_16384_epc,1
gcu_eco,bench_long_large_stride_256_epc,1
gcu_eco,bench_long_large_stride_4096_epc,1
gcu_eco,bench_long_large_stride_512_epc,1
gcu_eco,bench_long_merged_stride_consecutive_epc,8
gcu_eco,bench_long_merged_stride_epc,8
gcu_eco,bench_long_merged_stride_repeated_epc,8
gcu_eco,bench_long_merged_stride_straddling_epc,8
gcu_eco,bench_long_scattered_epc,4
gcu_eco,bench_long_scattered_new_draw1_epc,4
gcu_eco,bench_long_scattered_new_draw2_epc,4
gcu_eco,bench_long_scattered_new_draw3_epc,4
gcu_eco,bench_long_scattered_repeated_draw1_epc,4
gcu_eco,bench_long_scattered_repeated_draw2_epc,4
gcu_eco,bench_long_scattered_repeated_draw3_epc,4
gcu_eco,bench_long_stride_16_consecutive_epc,8
gcu_eco,bench_long_stride_16_offset_16_consecutive_epc,8
gcu_eco,bench_long_stride_16_offset_16_repeated_epc,8
gcu_eco,bench_long_stride_16_offset_24_consecutive_epc,8
gcu_eco,bench_long_stride_16_offset_24_repeated_epc,8
gcu_eco,bench_long_stride_16_offset_40_consecutive_epc,8
gcu_eco,bench_long_stride_16_offset_40_repeated_epc,8
gcu_eco,bench_long_stride_16_repeated_epc,8
gcu_eco,bench_long_stride_16_straddling_epc,8
gcu_eco,bench_long_stride_24_consecutive_epc,8
gcu_eco,bench_long_stride_24_offset_40_consecutive_epc,8
gcu_eco,bench_long_stride_24_offset_40_repeated_epc,8
gcu_eco,bench_long_stride_24_repeated_epc,8
gcu_eco,bench_long_stride_24_straddling_epc,8
gcu_eco,bench_long_stride_32_consecutive_epc,8
gcu_eco,bench_long_stride_32_offset_32_consecutive_epc,7.757
gcu_eco,bench_long_stride_32_offset_32_repeated_epc,7.757
gcu_eco,bench_long_stride_32_repeated_epc,8
gcu_eco,bench_long_stride_32_straddling_epc,8
gcu_eco,bench_long_unit_stride_consecutive_epc,8
gcu_eco,bench_long_unit_stride_epc,8
gcu_eco,bench_long_unit_stride_offset_16_consecutive_epc,8
gcu_eco,bench_long_unit_stride_offset_16_repeated_epc,8
gcu_eco,bench_long_unit_stride_offset_24_consecutive_epc,8
gcu_eco,bench_long_unit_stride_offset_24_repeated_epc,8
gcu_eco,bench_long_unit_stride_offset_32_consecutive_epc,8
gcu_eco,bench_long_unit_stride_offset_32_repeated_epc,8
gcu_eco,bench_long_unit_stride_offset_40_consecutive_epc,8
gcu_eco,bench_long_unit_stride_offset_40_repeated_epc,8
gcu_eco,bench_long_unit_stride_offset_48_consecutive_epc,8
gcu_eco,bench_long_unit_stride_offset_48_repeated_epc,8
gcu_eco,bench_long_unit_stride_offset_56_consecutive_epc,8
gcu_eco,bench_long_unit_stride_offset_56_repeated_epc,8
gcu_eco,bench_long_unit_stride_offset_8_consecutive_epc,8
gcu_eco,bench_long_unit_stride_offset_8_repeated_epc,8
gcu_eco,bench_long_unit_stride_repeated_epc,8
gcu_eco,bench_long_unit_stride_straddling_epc,8
gcu_eco,bench_merged_stride_consecutive_epc,8
gcu_eco,bench_merged_stride_epc,8
gcu_eco,bench_merged_stride_repeated_epc,8
gcu_eco,bench_merged_stride_straddling_epc,8
gcu_eco,bench_scattered_epc,4
gcu_eco,bench_scattered_new_draw1_epc,4
gcu_eco,bench_scattered_new_draw2_epc,4
gcu_eco,bench_scattered_new_draw3_epc,4
gcu_eco,bench_scattered_repeated_draw1_epc,4
gcu_eco,bench_scattered_repeated_draw2_epc,4
gcu_eco,bench_scattered_repeated_draw3_epc,4
gcu_eco,bench_stride_16_consecutive_epc,8
gcu_eco,bench_stride_16_offset_16_consecutive_epc,8
gcu_eco,bench_stride_16_offset_16_repeated_epc,8
gcu_eco,bench_stride_16_offset_24_consecutive_epc,8
gcu_eco,bench_stride_16_offset_24_repeated_epc,8
gcu_eco,bench_stride_16_offset_40_consecutive_epc,8
gcu_eco,bench_stride_16_offset_40_repeated_epc,8
gcu_eco,bench_stride_16_repeated_epc,8
gcu_eco,bench_stride_16_straddling_epc,8
gcu_eco,bench_stride_24_consecutive_epc,8
gcu_eco,bench_stride_24_offset_40_consecutive_epc,8
gcu_eco,bench_stride_24_offset_40_repeated_epc,8
gcu_eco,bench_stride_24_repeated_epc,8
gcu_eco,bench_stride_24_straddling_epc,8
gcu_eco,bench_stride_32_consecutive_epc,8
gcu_eco,bench_stride_32_offset_32_consecutive_epc,7.757
gcu_eco,bench_stride_32_offset_32_repeated_epc,7.757
gcu_eco,bench_stride_32_repeated_epc,8
gcu_eco,bench_stride_32_straddling_epc,8
gcu_eco,bench_unit_stride_consecutive_epc,8
gcu_eco,bench_unit_stride_epc,8
gcu_eco,bench_unit_stride_offset_16_consecutive_epc,8
gcu_eco,bench_unit_stride_offset_16_repeated_epc,8
gcu_eco,bench_unit_stride_offset_24_consecutive_epc,8
gcu_eco,bench_unit_stride_offset_24_repeated_epc,8
gcu_eco,bench_unit_stride_offset_32_consecutive_epc,8
gcu_eco,bench_unit_stride_offset_32_repeated_epc,8
gcu_eco,bench_unit_stride_offset_40_consecutive_epc,8
gcu_eco,bench_unit_stride_offset_40_repeated_epc,8
gcu_eco,bench_unit_stride_offset_48_consecutive_epc,8
gcu_eco,bench_unit_stride_offset_48_repeated_epc,8
gcu_eco,bench_unit_stride_offset_56_consecutive_epc,8
gcu_eco,bench_unit_stride_offset_56_repeated_epc,8
gcu_eco,bench_unit_stride_offset_8_consecutive_epc,8
gcu_eco,bench_unit_stride_offset_8_repeated_epc,8
gcu_eco,bench_unit_stride_repeated_epc,8
gcu_eco,bench_unit_stride_straddling_epc,8
gcu_eco,cell_area_um2,8506.69
gcu_eco,core_area_um2,106185
gcu_eco,die_area_um2,109169
gcu_eco,excepted_endpoints,98
gcu_eco,exceptions,12
gcu_eco,hold_slack_ns,0.013126
gcu_eco,max_delays_ns,1.25
gcu_eco,period_ns,1.25
gcu_eco,power_mw,191.524
gcu_eco,setup_slack_ns,0.111355
gcu_eco,synth_cells,39860
gcu_eco,timed_endpoints,44426
gcu_eco,wire_length_um,612267
