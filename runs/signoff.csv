name,figure,value
grackle_bist,bench_march_cycles,40960
grackle_bist,bench_workload_end_ns,38863
grackle_bist,bench_workload_start_ns,230
grackle_bist,cell_area_um2,7656.22
grackle_bist,core_area_um2,19339.1
grackle_bist,die_area_um2,19743.6
grackle_bist,excepted_endpoints,13818
grackle_bist,exceptions,33
grackle_bist,hold_slack_ns,0.007094
grackle_bist,max_delays_ns,0.943
grackle_bist,period_ns,0.943
grackle_bist,power_mw,81.7717
grackle_bist,setup_slack_ns,0.160279
grackle_bist,synth_cells,36936
grackle_bist,timed_endpoints,99752
grackle_bist,wire_length_um,371338
