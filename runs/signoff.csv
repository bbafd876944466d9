name,figure,value
grackle_bist,bench_march_cycles,40960
grackle_bist,bench_workload_end_ns,38863
grackle_bist,bench_workload_start_ns,230
grackle_bist,cell_area_um2,7670.61
grackle_bist,core_area_um2,19339.1
grackle_bist,die_area_um2,19743.6
grackle_bist,excepted_endpoints,13814
grackle_bist,exceptions,33
grackle_bist,hold_slack_ns,0.008124
grackle_bist,max_delays_ns,0.943
grackle_bist,period_ns,0.943
grackle_bist,power_mw,81.9158
grackle_bist,setup_slack_ns,0.117338
grackle_bist,synth_cells,37063
grackle_bist,timed_endpoints,99748
grackle_bist,wire_length_um,375111
grackle_bist_1g3,bench_march_cycles,40960
grackle_bist_1g3,bench_workload_end_ns,31708
grackle_bist_1g3,bench_workload_start_ns,204
grackle_bist_1g3,cell_area_um2,7735.93
grackle_bist_1g3,core_area_um2,19339.1
grackle_bist_1g3,die_area_um2,19743.6
grackle_bist_1g3,excepted_endpoints,13810
grackle_bist_1g3,exceptions,33
grackle_bist_1g3,hold_slack_ns,0.006761
grackle_bist_1g3,max_delays_ns,0.769
grackle_bist_1g3,period_ns,0.769
grackle_bist_1g3,power_mw,100.213
grackle_bist_1g3,setup_slack_ns,0.010724
grackle_bist_1g3,synth_cells,37517
grackle_bist_1g3,timed_endpoints,99744
grackle_bist_1g3,wire_length_um,374831
grackle_bist_e6,bench_march_cycles,40960
grackle_bist_e6,bench_workload_end_ns,38870
grackle_bist_e6,bench_workload_start_ns,240
grackle_bist_e6,cell_area_um2,6165.94
grackle_bist_e6,core_area_um2,16968.3
grackle_bist_e6,die_area_um2,17346.7
grackle_bist_e6,excepted_endpoints,11601
grackle_bist_e6,exceptions,33
grackle_bist_e6,hold_slack_ns,0.0084
grackle_bist_e6,max_delays_ns,0.943
grackle_bist_e6,period_ns,0.943
grackle_bist_e6,power_mw,41.4038
grackle_bist_e6,setup_slack_ns,0.057939
grackle_bist_e6,synth_cells,29271
grackle_bist_e6,timed_endpoints,80532
grackle_bist_e6,wire_length_um,320203
grackle_bist_rev2,bench_march_cycles,40960
grackle_bist_rev2,bench_workload_end_ns,38863
grackle_bist_rev2,bench_workload_start_ns,230
grackle_bist_rev2,cell_area_um2,7722.78
grackle_bist_rev2,core_area_um2,19339.1
grackle_bist_rev2,die_area_um2,19743.6
grackle_bist_rev2,excepted_endpoints,13830
grackle_bist_rev2,exceptions,33
grackle_bist_rev2,hold_slack_ns,0.007903
grackle_bist_rev2,max_delays_ns,0.943
grackle_bist_rev2,period_ns,0.943
grackle_bist_rev2,power_mw,81.9828
grackle_bist_rev2,setup_slack_ns,0.117339
grackle_bist_rev2,synth_cells,37181
grackle_bist_rev2,timed_endpoints,99780
grackle_bist_rev2,wire_length_um,383971
grackle_bist_rev3,bench_march_cycles,40960
grackle_bist_rev3,bench_workload_end_ns,38863
grackle_bist_rev3,bench_workload_start_ns,230
grackle_bist_rev3,cell_area_um2,7623.15
grackle_bist_rev3,core_area_um2,19339.1
grackle_bist_rev3,die_area_um2,19743.6
grackle_bist_rev3,excepted_endpoints,13774
grackle_bist_rev3,exceptions,33
grackle_bist_rev3,hold_slack_ns,0.006502
grackle_bist_rev3,max_delays_ns,0.943
grackle_bist_rev3,period_ns,0.943
grackle_bist_rev3,power_mw,47.9594
grackle_bist_rev3,setup_slack_ns,0.06319
grackle_bist_rev3,synth_cells,35732
grackle_bist_rev3,timed_endpoints,100080
grackle_bist_rev3,wire_length_um,374622
grackle_bist_rev4,bench_march_cycles,40960
grackle_bist_rev4,bench_workload_end_ns,38877
grackle_bist_rev4,bench_workload_start_ns,244
grackle_bist_rev4,cell_area_um2,7610.25
grackle_bist_rev4,core_area_um2,19339.1
grackle_bist_rev4,die_area_um2,19743.6
grackle_bist_rev4,excepted_endpoints,13781
grackle_bist_rev4,exceptions,33
grackle_bist_rev4,hold_slack_ns,0.008816
grackle_bist_rev4,max_delays_ns,0.943
grackle_bist_rev4,period_ns,0.943
grackle_bist_rev4,power_mw,47.9871
grackle_bist_rev4,setup_slack_ns,0.072855
grackle_bist_rev4,synth_cells,35721
grackle_bist_rev4,timed_endpoints,100120
grackle_bist_rev4,wire_length_um,374296
