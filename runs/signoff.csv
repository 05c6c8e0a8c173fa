name,figure,value
kindula_ddc,bench_pixels_per_cycle,4
kindula_ddc,cell_area_um2,5669.81
kindula_ddc,core_area_um2,14570.8
kindula_ddc,die_area_um2,15653.9
kindula_ddc,excepted_endpoints,1070
kindula_ddc,exceptions,19
kindula_ddc,hold_slack_ns,0.014788
kindula_ddc,max_delays_ns,10.888
kindula_ddc,period_ns,0.88888
kindula_ddc,power_mw,39.6927
kindula_ddc,setup_slack_ns,0.044408
kindula_ddc,synth_cells,34262
kindula_ddc,timed_endpoints,26094
kindula_ddc,wire_length_um,158153
kindula_ddc_1250,bench_pixels_per_cycle,4
kindula_ddc_1250,cell_area_um2,5974.45
kindula_ddc_1250,core_area_um2,14570.8
kindula_ddc_1250,die_area_um2,15653.9
kindula_ddc_1250,excepted_endpoints,1070
kindula_ddc_1250,exceptions,19
kindula_ddc_1250,hold_slack_ns,0.018847
kindula_ddc_1250,max_delays_ns,11.688
kindula_ddc_1250,period_ns,0.8
kindula_ddc_1250,power_mw,44.3581
kindula_ddc_1250,setup_slack_ns,0.001699
kindula_ddc_1250,synth_cells,34590
kindula_ddc_1250,timed_endpoints,26094
kindula_ddc_1250,wire_length_um,160570
kindula_ddc_compact,bench_pixels_per_cycle,4
kindula_ddc_compact,cell_area_um2,5921.26
kindula_ddc_compact,core_area_um2,11908.2
kindula_ddc_compact,die_area_um2,12889.2
kindula_ddc_compact,excepted_endpoints,1070
kindula_ddc_compact,exceptions,19
kindula_ddc_compact,hold_slack_ns,0.017243
kindula_ddc_compact,max_delays_ns,10.888
kindula_ddc_compact,period_ns,0.88888
kindula_ddc_compact,power_mw,39.8253
kindula_ddc_compact,setup_slack_ns,0.001032
kindula_ddc_compact,synth_cells,34590
kindula_ddc_compact,timed_endpoints,26094
kindula_ddc_compact,wire_length_um,166814
kindula_ddc_eco,bench_pixels_per_cycle,4
kindula_ddc_eco,cell_area_um2,5681.83
kindula_ddc_eco,core_area_um2,14570.8
kindula_ddc_eco,die_area_um2,15653.9
kindula_ddc_eco,excepted_endpoints,1070
kindula_ddc_eco,exceptions,19
kindula_ddc_eco,hold_slack_ns,0.015004
kindula_ddc_eco,max_delays_ns,10.888
kindula_ddc_eco,period_ns,0.88888
kindula_ddc_eco,power_mw,39.7108
kindula_ddc_eco,setup_slack_ns,0.044408
kindula_ddc_eco,synth_cells,34590
kindula_ddc_eco,timed_endpoints,26094
kindula_ddc_eco,wire_length_um,159352
kindula_ddc_lp,bench_pixels_per_cycle,4
kindula_ddc_lp,cell_area_um2,5945.93
kindula_ddc_lp,cell_power_mw,8.52788
kindula_ddc_lp,core_area_um2,14570.8
kindula_ddc_lp,die_area_um2,15653.9
kindula_ddc_lp,excepted_endpoints,1070
kindula_ddc_lp,exceptions,19
kindula_ddc_lp,hold_slack_ns,0.014435
kindula_ddc_lp,max_delays_ns,10.888
kindula_ddc_lp,period_ns,0.88888
kindula_ddc_lp,power_mw,26.6692
kindula_ddc_lp,setup_slack_ns,0.012961
kindula_ddc_lp,synth_cells,32735
kindula_ddc_lp,timed_endpoints,26258
kindula_ddc_lp,wire_length_um,157294
