name,figure,value
lph,bench_latency_cycles,14
lph,bench_line_cycles,1035
lph,cell_area_um2,1.41938e+06
lph,core_area_um2,4.69506e+06
lph,die_area_um2,4.84461e+06
lph,die_aspect,1.99994
lph,excepted_endpoints,1438
lph,exceptions,16
lph,hold_slack_ns,0.058863
lph,max_delays_ns,98.771
lph,period_ns,8.771
lph,power_mw,81.4686
lph,setup_slack_ns,0.228294
lph,synth_cells,80860
lph,timed_endpoints,39210
lph,wire_length_um,6.14061e+06
lph_120,bench_latency_cycles,14
lph_120,bench_line_cycles,1035
lph_120,cell_area_um2,1.48315e+06
lph_120,core_area_um2,4.69506e+06
lph_120,die_area_um2,4.84461e+06
lph_120,die_aspect,1.99994
lph_120,excepted_endpoints,1542
lph_120,exceptions,16
lph_120,hold_slack_ns,0.092292
lph_120,max_delays_ns,98.333
lph_120,period_ns,8.333
lph_120,power_mw,212.906
lph_120,setup_slack_ns,0.071037
lph_120,synth_cells,82965
lph_120,timed_endpoints,41422
lph_120,wire_length_um,6.54018e+06
lph_120_eco1,bench_latency_cycles,14
lph_120_eco1,bench_line_cycles,1035
lph_120_eco1,cell_area_um2,1.48504e+06
lph_120_eco1,core_area_um2,4.69506e+06
lph_120_eco1,die_area_um2,4.84461e+06
lph_120_eco1,die_aspect,1.99994
lph_120_eco1,excepted_endpoints,1542
lph_120_eco1,exceptions,16
lph_120_eco1,hold_slack_ns,0.092292
lph_120_eco1,max_delays_ns,98.333
lph_120_eco1,period_ns,8.333
lph_120_eco1,power_mw,212.92
lph_120_eco1,setup_slack_ns,0.064848
lph_120_eco1,synth_cells,82965
lph_120_eco1,timed_endpoints,41422
lph_120_eco1,wire_length_um,6.54287e+06
lph_array,bench_line_cycles,1035
lph_array,cell_area_um2,52436.2
lph_array,core_area_um2,565919
lph_array,die_area_um2,1.51386e+07
lph_array,excepted_endpoints,96
lph_array,exceptions,14
lph_array,hold_slack_ns,0.101594
lph_array,max_delays_ns,98.771
lph_array,period_ns,8.771
lph_array,power_mw,247.767
lph_array,setup_slack_ns,0.664549
lph_array,synth_cells,0
lph_array,timed_endpoints,2284
lph_array,wire_length_um,162360
lph_array_120,bench_line_cycles,1035
lph_array_120,cell_area_um2,52436.2
lph_array_120,core_area_um2,565919
lph_array_120,die_area_um2,1.51386e+07
lph_array_120,excepted_endpoints,96
lph_array_120,exceptions,14
lph_array_120,hold_slack_ns,0.055813
lph_array_120,max_delays_ns,98.333
lph_array_120,period_ns,8.333
lph_array_120,power_mw,642.233
lph_array_120,setup_slack_ns,0.064114
lph_array_120,synth_cells,0
lph_array_120,timed_endpoints,2284
lph_array_120,wire_length_um,162360
lph_array_120_eco1,bench_line_cycles,1035
lph_array_120_eco1,cell_area_um2,54087.3
lph_array_120_eco1,core_area_um2,565919
lph_array_120_eco1,die_area_um2,1.51386e+07
lph_array_120_eco1,excepted_endpoints,96
lph_array_120_eco1,exceptions,14
lph_array_120_eco1,hold_slack_ns,0.057901
lph_array_120_eco1,max_delays_ns,98.333
lph_array_120_eco1,period_ns,8.333
lph_array_120_eco1,power_mw,642.259
lph_array_120_eco1,setup_slack_ns,0.084379
lph_array_120_eco1,synth_cells,0
lph_array_120_eco1,timed_endpoints,2284
lph_array_120_eco1,wire_length_um,162919
lph_array_eco1,bench_line_cycles,1035
lph_array_eco1,cell_area_um2,52436.2
lph_array_eco1,core_area_um2,565919
lph_array_eco1,die_area_um2,1.51386e+07
lph_array_eco1,excepted_endpoints,96
lph_array_eco1,exceptions,14
lph_array_eco1,hold_slack_ns,0.096244
lph_array_eco1,max_delays_ns,98.771
lph_array_eco1,period_ns,8.771
lph_array_eco1,power_mw,596.584
lph_array_eco1,setup_slack_ns,0.658199
lph_array_eco1,synth_cells,0
lph_array_eco1,timed_endpoints,2284
lph_array_eco1,wire_length_um,162360
lph_eco1,bench_latency_cycles,14
lph_eco1,bench_line_cycles,1035
lph_eco1,cell_area_um2,1.42469e+06
lph_eco1,core_area_um2,4.69506e+06
lph_eco1,die_area_um2,4.84461e+06
lph_eco1,die_aspect,1.99994
lph_eco1,excepted_endpoints,1534
lph_eco1,exceptions,16
lph_eco1,hold_slack_ns,0.061423
lph_eco1,max_delays_ns,98.771
lph_eco1,period_ns,8.771
lph_eco1,power_mw,197.741
lph_eco1,setup_slack_ns,0.184243
lph_eco1,synth_cells,81029
lph_eco1,timed_endpoints,39434
lph_eco1,wire_length_um,6.20101e+06
