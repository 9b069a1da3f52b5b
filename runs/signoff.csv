name,figure,value
ccm,bench_cycles,8662
ccm,bench_throughput_gbps,800
ccm,cell_area_um2,4195.02
ccm,core_area_um2,215833
ccm,die_area_um2,224970
ccm,excepted_endpoints,152
ccm,exceptions,8
ccm,hold_slack_ns,0.000969
ccm,max_delays_ns,0.941
ccm,period_ns,0.941
ccm,power_mw,294.2
ccm,setup_slack_ns,0.016046
ccm,synth_cells,11447
ccm,timed_endpoints,15032
ccm,wire_length_um,1.09083e+06
ccm_eco,bench_cycles,8662
ccm_eco,bench_throughput_gbps,800
ccm_eco,cell_area_um2,4195.05
ccm_eco,core_area_um2,215833
ccm_eco,die_area_um2,224970
ccm_eco,excepted_endpoints,152
ccm_eco,exceptions,8
ccm_eco,hold_slack_ns,0.003058
ccm_eco,max_delays_ns,0.941
ccm_eco,period_ns,0.941
ccm_eco,power_mw,295.711
ccm_eco,setup_slack_ns,0.005291
ccm_eco,synth_cells,11447
ccm_eco,timed_endpoints,15032
ccm_eco,wire_length_um,1.09083e+06
ccm_group,bench_cycles,8662
ccm_group,bench_throughput_gbps,800
ccm_group,cell_area_um2,5291.46
ccm_group,core_area_um2,10883
ccm_group,die_area_um2,11340.7
ccm_group,excepted_endpoints,264
ccm_group,exceptions,34
ccm_group,hold_slack_ns,0.002943
ccm_group,max_delays_ns,0.8
ccm_group,period_ns,0.941
ccm_group,power_mw,34.1674
ccm_group,setup_slack_ns,0.014348
ccm_group,synth_cells,23438
ccm_group,timed_endpoints,34772
ccm_group,wire_length_um,239360
ccm_group_eco,bench_cycles,8662
ccm_group_eco,bench_throughput_gbps,800
ccm_group_eco,cell_area_um2,5291.46
ccm_group_eco,core_area_um2,10883
ccm_group_eco,die_area_um2,11340.7
ccm_group_eco,excepted_endpoints,264
ccm_group_eco,exceptions,34
ccm_group_eco,hold_slack_ns,0.003885
ccm_group_eco,max_delays_ns,0.8
ccm_group_eco,period_ns,0.941
ccm_group_eco,power_mw,34.2628
ccm_group_eco,setup_slack_ns,0.007341
ccm_group_eco,synth_cells,23438
ccm_group_eco,timed_endpoints,34772
ccm_group_eco,wire_length_um,239360
