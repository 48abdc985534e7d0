name,figure,value
txeq,bench_cycles,2932
txeq,bench_idle_end_ns,2956
txeq,bench_idle_start_ns,556
txeq,bench_latency_cycles,6
txeq,bench_latency_spread_cycles,0
txeq,bench_samples_per_cycle,32
txeq,bench_workload_end_ns,2812
txeq,bench_workload_start_ns,412
txeq,cell_area_um2,2693.64
txeq,core_area_um2,78336.7
txeq,die_area_um2,78336.7
txeq,excepted_endpoints,110
txeq,exceptions,9
txeq,hold_slack_ns,0.001996
txeq,max_delays_ns,5
txeq,period_ns,1
txeq,power_mw,114.328
txeq,setup_slack_ns,0.147917
txeq,synth_cells,12265
txeq,timed_endpoints,20158
txeq,wire_length_um,490554
txeq_eco,bench_cycles,2932
txeq_eco,bench_idle_end_ns,2956
txeq_eco,bench_idle_start_ns,556
txeq_eco,bench_latency_cycles,6
txeq_eco,bench_latency_spread_cycles,0
txeq_eco,bench_samples_per_cycle,32
txeq_eco,bench_workload_end_ns,2812
txeq_eco,bench_workload_start_ns,412
txeq_eco,cell_area_um2,2702.9
txeq_eco,core_area_um2,78336.7
txeq_eco,die_area_um2,78336.7
txeq_eco,excepted_endpoints,588
txeq_eco,exceptions,10
txeq_eco,hold_slack_ns,0.009407
txeq_eco,max_delays_ns,5
txeq_eco,period_ns,1
txeq_eco,power_mw,113.175
txeq_eco,setup_slack_ns,0.147917
txeq_eco,synth_cells,12269
txeq_eco,timed_endpoints,20182
txeq_eco,wire_length_um,491829
txeq_lane,bench_cycles,7659
txeq_lane,bench_idle_end_ns,2601
txeq_lane,bench_idle_start_ns,201
txeq_lane,bench_latency_cycles,3
txeq_lane,bench_latency_spread_cycles,0
txeq_lane,bench_samples_per_cycle,4
txeq_lane,bench_workload_end_ns,7652
txeq_lane,bench_workload_start_ns,5253
txeq_lane,cell_area_um2,1705.41
txeq_lane,core_area_um2,2799.36
txeq_lane,die_area_um2,2799.36
txeq_lane,excepted_endpoints,0
txeq_lane,exceptions,2
txeq_lane,hold_slack_ns,0.009886
txeq_lane,period_ns,1
txeq_lane,power_mw,6.38192
txeq_lane,setup_slack_ns,0.018834
txeq_lane,synth_cells,10058
txeq_lane,timed_endpoints,4598
txeq_lane,wire_length_um,57656.3
