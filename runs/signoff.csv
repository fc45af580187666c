name,figure,value
pmr_lane,bench_flush_cycles,59
pmr_lane,bench_read_burst_cycles,2
pmr_lane,bench_send_cycles,6
pmr_lane,bench_write_burst_cycles,2
pmr_lane,cell_area_um2,2422.45
pmr_lane,core_area_um2,3904.7
pmr_lane,die_area_um2,4195.48
pmr_lane,excepted_endpoints,1266
pmr_lane,exceptions,11
pmr_lane,hold_slack_ns,0.007085
pmr_lane,max_delays_ns,0.937
pmr_lane,multicycles,-1
pmr_lane,period_ns,0.937
pmr_lane,power_mw,3.78313
pmr_lane,setup_slack_ns,0.006895
pmr_lane,synth_cells,10028
pmr_lane,timed_endpoints,20091
pmr_lane,wire_length_um,69613.5
pmr_top,bench_flush_cycles,59
pmr_top,bench_read_burst_cycles,2
pmr_top,bench_send_cycles,6
pmr_top,bench_write_burst_cycles,2
pmr_top,cell_area_um2,4645.06
pmr_top,core_area_um2,154488
pmr_top,die_area_um2,156675
pmr_top,excepted_endpoints,1082
pmr_top,exceptions,19
pmr_top,hold_slack_ns,0.001203
pmr_top,max_delays_ns,10.937
pmr_top,multicycles,-1
pmr_top,period_ns,0.937
pmr_top,power_mw,98.1129
pmr_top,setup_slack_ns,0.001654
pmr_top,synth_cells,24014
pmr_top,timed_endpoints,33925
pmr_top,wire_length_um,409041
pmr_top_eco1,bench_flush_cycles,59
pmr_top_eco1,bench_read_burst_cycles,2
pmr_top_eco1,bench_send_cycles,6
pmr_top_eco1,bench_write_burst_cycles,2
pmr_top_eco1,cell_area_um2,4589.06
pmr_top_eco1,core_area_um2,154488
pmr_top_eco1,die_area_um2,156675
pmr_top_eco1,excepted_endpoints,1088
pmr_top_eco1,exceptions,19
pmr_top_eco1,hold_slack_ns,0.000537
pmr_top_eco1,max_delays_ns,10.937
pmr_top_eco1,multicycles,-1
pmr_top_eco1,period_ns,0.937
pmr_top_eco1,power_mw,97.4565
pmr_top_eco1,setup_slack_ns,0.000785
pmr_top_eco1,synth_cells,23952
pmr_top_eco1,timed_endpoints,33857
pmr_top_eco1,wire_length_um,410771
pmr_top_eco2,bench_flush_cycles,59
pmr_top_eco2,bench_read_burst_cycles,2
pmr_top_eco2,bench_send_cycles,6
pmr_top_eco2,bench_write_burst_cycles,2
pmr_top_eco2,cell_area_um2,4674.9
pmr_top_eco2,core_area_um2,154488
pmr_top_eco2,die_area_um2,156675
pmr_top_eco2,excepted_endpoints,1084
pmr_top_eco2,exceptions,19
pmr_top_eco2,hold_slack_ns,0.002429
pmr_top_eco2,max_delays_ns,10.937
pmr_top_eco2,multicycles,-1
pmr_top_eco2,period_ns,0.937
pmr_top_eco2,power_mw,97.0983
pmr_top_eco2,setup_slack_ns,0.002299
pmr_top_eco2,synth_cells,23949
pmr_top_eco2,timed_endpoints,33895
pmr_top_eco2,wire_length_um,405840
