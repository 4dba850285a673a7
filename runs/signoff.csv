name,figure,value
kmb,bench_cycles,43707
kmb,bench_cycles_per_probe,1.007
kmb,bench_tile_cycles,6974
kmb,cell_area_um2,5877.74
kmb,core_area_um2,26183.3
kmb,die_area_um2,26901.8
kmb,excepted_endpoints,8188
kmb,exceptions,12
kmb,hold_slack_ns,0.014117
kmb,max_delays_ns,6.9992
kmb,period_ns,0.937
kmb,power_mw,82.2442
kmb,setup_slack_ns,0.034831
kmb,synth_cells,34818
kmb,timed_endpoints,31172
kmb,wire_length_um,311740
kmb_b1,bench_cycles,43707
kmb_b1,bench_cycles_per_probe,1.007
kmb_b1,bench_tile_cycles,6974
kmb_b1,cell_area_um2,5877.74
kmb_b1,core_area_um2,26183.3
kmb_b1,die_area_um2,26901.8
kmb_b1,excepted_endpoints,8182
kmb_b1,exceptions,12
kmb_b1,hold_slack_ns,0.014117
kmb_b1,max_delays_ns,6.9992
kmb_b1,period_ns,0.937
kmb_b1,power_mw,82.2446
kmb_b1,setup_slack_ns,0.034824
kmb_b1,synth_cells,34702
kmb_b1,timed_endpoints,31170
kmb_b1,wire_length_um,312021
kmb_c0,bench_cycles,43593
kmb_c0,bench_cycles_per_probe,1.008
kmb_c0,bench_tile_cycles,6972
kmb_c0,cell_area_um2,6017.66
kmb_c0,core_area_um2,26183.3
kmb_c0,die_area_um2,26901.8
kmb_c0,excepted_endpoints,8184
kmb_c0,exceptions,12
kmb_c0,hold_slack_ns,0.01443
kmb_c0,max_delays_ns,6.8328
kmb_c0,period_ns,0.833
kmb_c0,power_mw,92.8304
kmb_c0,setup_slack_ns,0.021283
kmb_c0,synth_cells,34857
kmb_c0,timed_endpoints,31170
kmb_c0,wire_length_um,332074
kmb_d0,bench_cycles,43593
kmb_d0,bench_cycles_per_probe,1.008
kmb_d0,bench_tile_cycles,6972
kmb_d0,cell_area_um2,5937.95
kmb_d0,core_area_um2,22077.6
kmb_d0,die_area_um2,22737.8
kmb_d0,excepted_endpoints,8178
kmb_d0,exceptions,12
kmb_d0,hold_slack_ns,0.014733
kmb_d0,max_delays_ns,6.8328
kmb_d0,period_ns,0.833
kmb_d0,power_mw,93.0256
kmb_d0,setup_slack_ns,0.036854
kmb_d0,synth_cells,34973
kmb_d0,timed_endpoints,31132
kmb_d0,wire_length_um,316299
kmb_e0,bench_cycles,43593
kmb_e0,bench_cycles_per_probe,1.008
kmb_e0,bench_tile_cycles,6972
kmb_e0,cell_area_um2,6005.47
kmb_e0,core_area_um2,22077.6
kmb_e0,die_area_um2,22737.8
kmb_e0,excepted_endpoints,8228
kmb_e0,exceptions,12
kmb_e0,hold_slack_ns,0.011927
kmb_e0,max_delays_ns,6.8328
kmb_e0,period_ns,0.833
kmb_e0,power_mw,66.3984
kmb_e0,setup_slack_ns,0.031049
kmb_e0,synth_cells,34617
kmb_e0,timed_endpoints,31157
kmb_e0,wire_length_um,316138
kmb_f0,bench_cycles,44002
kmb_f0,bench_cycles_per_probe,1.018
kmb_f0,bench_tile_cycles,7062
kmb_f0,cell_area_um2,6143.75
kmb_f0,core_area_um2,22077.6
kmb_f0,die_area_um2,22737.8
kmb_f0,excepted_endpoints,8418
kmb_f0,exceptions,12
kmb_f0,hold_slack_ns,0.014463
kmb_f0,max_delays_ns,6.8328
kmb_f0,period_ns,0.833
kmb_f0,power_mw,71.4441
kmb_f0,setup_slack_ns,0.036558
kmb_f0,synth_cells,35831
kmb_f0,timed_endpoints,31680
kmb_f0,wire_length_um,350895
kmb_f1,bench_cycles,44002
kmb_f1,bench_cycles_per_probe,1.018
kmb_f1,bench_tile_cycles,7062
kmb_f1,cell_area_um2,6154.36
kmb_f1,core_area_um2,22077.6
kmb_f1,die_area_um2,22737.8
kmb_f1,excepted_endpoints,8434
kmb_f1,exceptions,12
kmb_f1,hold_slack_ns,0.013617
kmb_f1,max_delays_ns,6.8328
kmb_f1,period_ns,0.833
kmb_f1,power_mw,70.7577
kmb_f1,setup_slack_ns,0.020813
kmb_f1,synth_cells,36048
kmb_f1,timed_endpoints,31694
kmb_f1,wire_length_um,353212
kmb_g0,bench_cycles,44002
kmb_g0,bench_cycles_per_probe,1.018
kmb_g0,bench_tile_cycles,7062
kmb_g0,cell_area_um2,6127.59
kmb_g0,core_area_um2,22077.6
kmb_g0,die_area_um2,22737.8
kmb_g0,excepted_endpoints,8480
kmb_g0,exceptions,12
kmb_g0,hold_slack_ns,0.007551
kmb_g0,max_delays_ns,6.8328
kmb_g0,period_ns,0.833
kmb_g0,power_mw,71.4382
kmb_g0,setup_slack_ns,0.047974
kmb_g0,synth_cells,36195
kmb_g0,timed_endpoints,31792
kmb_g0,wire_length_um,343686
