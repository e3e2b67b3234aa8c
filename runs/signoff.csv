name,figure,value
eq_part,bench_latency_cycles,16
eq_part,bench_samples_per_cycle,4
eq_part,bench_update_cycles,24655
eq_part,cell_area_um2,5002.98
eq_part,core_area_um2,11510.6
eq_part,die_area_um2,11744.2
eq_part,excepted_endpoints,0
eq_part,exceptions,4
eq_part,hold_slack_ns,0.005849
eq_part,period_ns,1
eq_part,power_mw,51.9505
eq_part,setup_slack_ns,0.018297
eq_part,synth_cells,34775
eq_part,timed_endpoints,15414
eq_part,wire_length_um,178017
slough_eq,bench_latency_cycles,16
slough_eq,bench_samples_per_cycle,4
slough_eq,bench_update_cycles,24655
slough_eq,cell_area_um2,3388.11
slough_eq,core_area_um2,111630
slough_eq,die_area_um2,112725
slough_eq,excepted_endpoints,6564
slough_eq,exceptions,17
slough_eq,hold_slack_ns,0.007454
slough_eq,max_delays_ns,1
slough_eq,period_ns,1
slough_eq,power_mw,420.184
slough_eq,setup_slack_ns,0.043153
slough_eq,synth_cells,19666
slough_eq,timed_endpoints,11734
slough_eq,wire_length_um,138298
