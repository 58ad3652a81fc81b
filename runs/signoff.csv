name,figure,value
cgt_lane,bench_latency_cycles,536
cgt_lane,bench_samples_per_cycle,1
cgt_lane,cell_area_um2,175335
cgt_lane,core_area_um2,1.49282e+06
cgt_lane,die_area_um2,1.51465e+06
cgt_lane,excepted_endpoints,514
cgt_lane,exceptions,6
cgt_lane,hold_slack_ns,0.010739
cgt_lane,max_delays_ns,8.695
cgt_lane,period_ns,8.695
cgt_lane,power_mw,31.3469
cgt_lane,setup_slack_ns,0.01833
cgt_lane,synth_cells,7780
cgt_lane,timed_endpoints,6064
cgt_lane,wire_length_um,1.00923e+06
