name,figure,value
pmr_lane,bench_flush_cycles,59
pmr_lane,bench_read_burst_cycles,2
pmr_lane,bench_send_cycles,6
pmr_lane,bench_write_burst_cycles,2
pmr_lane,cell_area_um2,2387.53
pmr_lane,core_area_um2,3904.7
pmr_lane,die_area_um2,4195.48
pmr_lane,excepted_endpoints,1266
pmr_lane,exceptions,11
pmr_lane,hold_slack_ns,0.001539
pmr_lane,max_delays_ns,0.937
pmr_lane,multicycles,-1
pmr_lane,period_ns,0.937
pmr_lane,power_mw,3.36536
pmr_lane,setup_slack_ns,0.002974
pmr_lane,synth_cells,9994
pmr_lane,timed_endpoints,20062
pmr_lane,wire_length_um,71119.9
