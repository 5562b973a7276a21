name,figure,value
lsc_sw,bench_cycles,44393
lsc_sw,bench_line_cycles,524
lsc_sw,cell_area_um2,519417
lsc_sw,core_area_um2,1.78665e+06
lsc_sw,die_area_um2,2.31504e+06
lsc_sw,excepted_endpoints,0
lsc_sw,exceptions,6
lsc_sw,hold_slack_ns,0.061192
lsc_sw,period_ns,9.708
lsc_sw,power_mw,50.7408
lsc_sw,setup_slack_ns,0.874926
lsc_sw,synth_cells,25842
lsc_sw,timed_endpoints,31467
lsc_sw,wire_length_um,2.23453e+06
lsc_sw_1k,bench_cycles,81778
lsc_sw_1k,bench_line_cycles,1036
lsc_sw_1k,bench_line_cycles_512,524
lsc_sw_1k,bench_line_cycles_binned,3077
lsc_sw_1k,bench_table_wait_cycles,1035
lsc_sw_1k,bench_table_wait_cycles_step,21
lsc_sw_1k,cell_area_um2,530587
lsc_sw_1k,core_area_um2,2.70949e+06
lsc_sw_1k,die_area_um2,2.76e+06
lsc_sw_1k,excepted_endpoints,0
lsc_sw_1k,exceptions,6
lsc_sw_1k,hold_slack_ns,0.036961
lsc_sw_1k,period_ns,8.695
lsc_sw_1k,power_mw,59.2819
lsc_sw_1k,setup_slack_ns,0.11204
lsc_sw_1k,synth_cells,24448
lsc_sw_1k,timed_endpoints,32865
lsc_sw_1k,wire_length_um,2.32211e+06
lsc_sw_g115,bench_cycles,44403
lsc_sw_g115,bench_line_cycles,524
lsc_sw_g115,cell_area_um2,514023
lsc_sw_g115,core_area_um2,1.78665e+06
lsc_sw_g115,die_area_um2,2.31504e+06
lsc_sw_g115,excepted_endpoints,0
lsc_sw_g115,exceptions,6
lsc_sw_g115,hold_slack_ns,0.075681
lsc_sw_g115,period_ns,8.695
lsc_sw_g115,power_mw,56.2091
lsc_sw_g115,setup_slack_ns,0.340624
lsc_sw_g115,synth_cells,25883
lsc_sw_g115,timed_endpoints,31467
lsc_sw_g115,wire_length_um,2.25873e+06
lsc_sw_low_power,bench_cycles,44403
lsc_sw_low_power,bench_line_cycles,524
lsc_sw_low_power,cell_area_um2,520820
lsc_sw_low_power,core_area_um2,1.78665e+06
lsc_sw_low_power,die_area_um2,2.31504e+06
lsc_sw_low_power,excepted_endpoints,0
lsc_sw_low_power,exceptions,6
lsc_sw_low_power,hold_slack_ns,0.092715
lsc_sw_low_power,period_ns,8.695
lsc_sw_low_power,power_mw,47.9991
lsc_sw_low_power,setup_slack_ns,0.288907
lsc_sw_low_power,synth_cells,24282
lsc_sw_low_power,timed_endpoints,32571
lsc_sw_low_power,wire_length_um,2.26612e+06
lsc_sw_metal_eco,bench_cycles,44403
lsc_sw_metal_eco,bench_line_cycles,524
lsc_sw_metal_eco,cell_area_um2,523690
lsc_sw_metal_eco,core_area_um2,1.78665e+06
lsc_sw_metal_eco,die_area_um2,2.31504e+06
lsc_sw_metal_eco,excepted_endpoints,0
lsc_sw_metal_eco,exceptions,6
lsc_sw_metal_eco,hold_slack_ns,0.075681
lsc_sw_metal_eco,period_ns,8.695
lsc_sw_metal_eco,power_mw,56.2127
lsc_sw_metal_eco,setup_slack_ns,0.340624
lsc_sw_metal_eco,synth_cells,25855
lsc_sw_metal_eco,timed_endpoints,31458
lsc_sw_metal_eco,wire_length_um,2.26379e+06
lsc_sw_spares,bench_cycles,44403
lsc_sw_spares,bench_line_cycles,524
lsc_sw_spares,cell_area_um2,523690
lsc_sw_spares,core_area_um2,1.78665e+06
lsc_sw_spares,die_area_um2,2.31504e+06
lsc_sw_spares,excepted_endpoints,0
lsc_sw_spares,exceptions,6
lsc_sw_spares,hold_slack_ns,0.075681
lsc_sw_spares,period_ns,8.695
lsc_sw_spares,power_mw,56.2125
lsc_sw_spares,setup_slack_ns,0.340624
lsc_sw_spares,synth_cells,25883
lsc_sw_spares,timed_endpoints,31467
lsc_sw_spares,wire_length_um,2.26369e+06
lsc_top,bench_cycles,44393
lsc_top,bench_line_cycles,524
lsc_top,cell_area_um2,106356
lsc_top,core_area_um2,3.71879e+06
lsc_top,die_area_um2,3.969e+06
lsc_top,excepted_endpoints,2596
lsc_top,exceptions,15
lsc_top,hold_slack_ns,0.07805
lsc_top,max_delays_ns,9.708
lsc_top,period_ns,9.708
lsc_top,power_mw,67.4351
lsc_top,setup_slack_ns,0.954449
lsc_top,synth_cells,2616
lsc_top,timed_endpoints,13823
lsc_top,wire_length_um,1.02518e+06
lsc_top_1k,bench_cycles,81778
lsc_top_1k,bench_line_cycles,1036
lsc_top_1k,bench_line_cycles_512,524
lsc_top_1k,bench_line_cycles_binned,3077
lsc_top_1k,bench_table_wait_cycles,1035
lsc_top_1k,bench_table_wait_cycles_step,21
lsc_top_1k,cell_area_um2,120837
lsc_top_1k,core_area_um2,4.3735e+06
lsc_top_1k,die_area_um2,4.64579e+06
lsc_top_1k,excepted_endpoints,2684
lsc_top_1k,exceptions,15
lsc_top_1k,hold_slack_ns,0.075402
lsc_top_1k,max_delays_ns,8.695
lsc_top_1k,period_ns,8.695
lsc_top_1k,power_mw,79.3742
lsc_top_1k,setup_slack_ns,0.266472
lsc_top_1k,synth_cells,2719
lsc_top_1k,timed_endpoints,14111
lsc_top_1k,wire_length_um,1.04382e+06
lsc_top_eco,bench_cycles,44393
lsc_top_eco,bench_line_cycles,524
lsc_top_eco,cell_area_um2,107229
lsc_top_eco,core_area_um2,3.71879e+06
lsc_top_eco,die_area_um2,3.969e+06
lsc_top_eco,excepted_endpoints,2668
lsc_top_eco,exceptions,15
lsc_top_eco,hold_slack_ns,0.077316
lsc_top_eco,max_delays_ns,9.708
lsc_top_eco,period_ns,9.708
lsc_top_eco,power_mw,67.4922
lsc_top_eco,setup_slack_ns,0.954304
lsc_top_eco,synth_cells,2656
lsc_top_eco,timed_endpoints,13903
lsc_top_eco,wire_length_um,1.02662e+06
lsc_top_g115,bench_cycles,44403
lsc_top_g115,bench_line_cycles,524
lsc_top_g115,cell_area_um2,105897
lsc_top_g115,core_area_um2,3.71879e+06
lsc_top_g115,die_area_um2,3.969e+06
lsc_top_g115,excepted_endpoints,2668
lsc_top_g115,exceptions,15
lsc_top_g115,hold_slack_ns,0.080182
lsc_top_g115,max_delays_ns,8.695
lsc_top_g115,period_ns,8.695
lsc_top_g115,power_mw,75.0025
lsc_top_g115,setup_slack_ns,0.463614
lsc_top_g115,synth_cells,2658
lsc_top_g115,timed_endpoints,13903
lsc_top_g115,wire_length_um,1.04817e+06
lsc_top_low_power,bench_cycles,44403
lsc_top_low_power,bench_line_cycles,524
lsc_top_low_power,cell_area_um2,115223
lsc_top_low_power,core_area_um2,3.71879e+06
lsc_top_low_power,die_area_um2,3.969e+06
lsc_top_low_power,excepted_endpoints,2672
lsc_top_low_power,exceptions,15
lsc_top_low_power,hold_slack_ns,0.089896
lsc_top_low_power,max_delays_ns,8.695
lsc_top_low_power,period_ns,8.695
lsc_top_low_power,power_mw,66.8266
lsc_top_low_power,setup_slack_ns,0.278223
lsc_top_low_power,synth_cells,2676
lsc_top_low_power,timed_endpoints,14075
lsc_top_low_power,wire_length_um,1.05549e+06
lsc_top_metal_eco,bench_cycles,44403
lsc_top_metal_eco,bench_line_cycles,524
lsc_top_metal_eco,cell_area_um2,111511
lsc_top_metal_eco,core_area_um2,3.71879e+06
lsc_top_metal_eco,die_area_um2,3.969e+06
lsc_top_metal_eco,excepted_endpoints,2668
lsc_top_metal_eco,exceptions,15
lsc_top_metal_eco,hold_slack_ns,0.060963
lsc_top_metal_eco,max_delays_ns,8.695
lsc_top_metal_eco,period_ns,8.695
lsc_top_metal_eco,power_mw,75.0093
lsc_top_metal_eco,setup_slack_ns,0.449934
lsc_top_metal_eco,synth_cells,2645
lsc_top_metal_eco,timed_endpoints,13903
lsc_top_metal_eco,wire_length_um,1.03502e+06
lsc_top_spares,bench_cycles,44403
lsc_top_spares,bench_line_cycles,524
lsc_top_spares,cell_area_um2,111511
lsc_top_spares,core_area_um2,3.71879e+06
lsc_top_spares,die_area_um2,3.969e+06
lsc_top_spares,excepted_endpoints,2668
lsc_top_spares,exceptions,15
lsc_top_spares,hold_slack_ns,0.060963
lsc_top_spares,max_delays_ns,8.695
lsc_top_spares,period_ns,8.695
lsc_top_spares,power_mw,75.0091
lsc_top_spares,setup_slack_ns,0.449934
lsc_top_spares,synth_cells,2658
lsc_top_spares,timed_endpoints,13903
lsc_top_spares,wire_length_um,1.03473e+06
