name,figure,value
altair_cgt,bench_latency_cycles,536
altair_cgt,bench_phase_step_lsb,0
altair_cgt,bench_samples_per_cycle,1
altair_cgt,cell_area_um2,190193
altair_cgt,core_area_um2,6.97841e+06
altair_cgt,die_area_um2,7.0258e+06
altair_cgt,excepted_endpoints,607
altair_cgt,exceptions,9
altair_cgt,hold_slack_ns,0.047256
altair_cgt,max_delays_ns,8.695
altair_cgt,period_ns,8.695
altair_cgt,power_mw,169.134
altair_cgt,setup_slack_ns,1.1083
altair_cgt,synth_cells,4816
altair_cgt,timed_endpoints,8842
altair_cgt,wire_length_um,1.8985e+06
altair_cgt_eco,bench_latency_cycles,536
altair_cgt_eco,bench_phase_step_lsb,0
altair_cgt_eco,bench_samples_per_cycle,1
altair_cgt_eco,cell_area_um2,191234
altair_cgt_eco,core_area_um2,6.97841e+06
altair_cgt_eco,die_area_um2,7.0258e+06
altair_cgt_eco,excepted_endpoints,609
altair_cgt_eco,exceptions,9
altair_cgt_eco,hold_slack_ns,0.047256
altair_cgt_eco,max_delays_ns,8.695
altair_cgt_eco,period_ns,8.695
altair_cgt_eco,power_mw,169.139
altair_cgt_eco,setup_slack_ns,1.05287
altair_cgt_eco,synth_cells,4900
altair_cgt_eco,timed_endpoints,8848
altair_cgt_eco,wire_length_um,1.90482e+06
cgt_lane,bench_latency_cycles,536
cgt_lane,bench_phase_step_lsb,0
cgt_lane,bench_samples_per_cycle,1
cgt_lane,cell_area_um2,165061
cgt_lane,core_area_um2,1.33267e+06
cgt_lane,die_area_um2,1.35324e+06
cgt_lane,excepted_endpoints,514
cgt_lane,exceptions,6
cgt_lane,hold_slack_ns,0.046513
cgt_lane,max_delays_ns,4
cgt_lane,period_ns,8.695
cgt_lane,power_mw,30.958
cgt_lane,setup_slack_ns,1.03734
cgt_lane,synth_cells,7780
cgt_lane,timed_endpoints,6064
cgt_lane,wire_length_um,869246
