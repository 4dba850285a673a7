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
