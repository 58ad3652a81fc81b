name,figure,value
altair_cgt,bench_latency_cycles,536
altair_cgt,bench_samples_per_cycle,1
altair_cgt,cell_area_um2,186999
altair_cgt,core_area_um2,6.97841e+06
altair_cgt,die_area_um2,7.0258e+06
altair_cgt,excepted_endpoints,606
altair_cgt,exceptions,8
altair_cgt,hold_slack_ns,0.050664
altair_cgt,max_delays_ns,8.695
altair_cgt,period_ns,8.695
altair_cgt,power_mw,169.078
altair_cgt,setup_slack_ns,1.16236
altair_cgt,synth_cells,4816
altair_cgt,timed_endpoints,8842
altair_cgt,wire_length_um,1.86572e+06
cgt_lane,bench_latency_cycles,536
cgt_lane,bench_samples_per_cycle,1
cgt_lane,cell_area_um2,164885
cgt_lane,core_area_um2,1.33267e+06
cgt_lane,die_area_um2,1.35324e+06
cgt_lane,excepted_endpoints,514
cgt_lane,exceptions,6
cgt_lane,hold_slack_ns,0.027771
cgt_lane,max_delays_ns,8.695
cgt_lane,period_ns,8.695
cgt_lane,power_mw,30.9646
cgt_lane,setup_slack_ns,1.06594
cgt_lane,synth_cells,7780
cgt_lane,timed_endpoints,6064
cgt_lane,wire_length_um,870788
