name,figure,value
altair_cgt,bench_latency_cycles,536
altair_cgt,bench_phase_step_lsb,0
altair_cgt,bench_samples_per_cycle,1
altair_cgt,cell_area_um2,195531
altair_cgt,core_area_um2,6.97841e+06
altair_cgt,die_area_um2,7.0258e+06
altair_cgt,excepted_endpoints,611
altair_cgt,exceptions,9
altair_cgt,hold_slack_ns,0.08701
altair_cgt,max_delays_ns,8.695
altair_cgt,period_ns,8.695
altair_cgt,power_mw,159.089
altair_cgt,setup_slack_ns,1.14669
altair_cgt,synth_cells,4884
altair_cgt,timed_endpoints,8918
altair_cgt,wire_length_um,1.93656e+06
altair_cgt_125,bench_latency_cycles,536
altair_cgt_125,bench_phase_step_lsb,0
altair_cgt_125,bench_samples_per_cycle,1
altair_cgt_125,cell_area_um2,195531
altair_cgt_125,core_area_um2,6.97841e+06
altair_cgt_125,die_area_um2,7.0258e+06
altair_cgt_125,excepted_endpoints,611
altair_cgt_125,exceptions,9
altair_cgt_125,hold_slack_ns,0.08701
altair_cgt_125,max_delays_ns,8
altair_cgt_125,period_ns,8
altair_cgt_125,power_mw,172.908
altair_cgt_125,setup_slack_ns,0.451692
altair_cgt_125,synth_cells,4884
altair_cgt_125,timed_endpoints,8918
altair_cgt_125,wire_length_um,1.93656e+06
cgt_lane,bench_latency_cycles,536
cgt_lane,bench_phase_step_lsb,0
cgt_lane,bench_samples_per_cycle,1
cgt_lane,cell_area_um2,167308
cgt_lane,core_area_um2,1.33267e+06
cgt_lane,die_area_um2,1.35324e+06
cgt_lane,excepted_endpoints,536
cgt_lane,exceptions,6
cgt_lane,hold_slack_ns,0.044309
cgt_lane,max_delays_ns,4
cgt_lane,period_ns,8.695
cgt_lane,power_mw,28.48
cgt_lane,setup_slack_ns,0.973821
cgt_lane,synth_cells,7596
cgt_lane,timed_endpoints,6230
cgt_lane,wire_length_um,859226
cgt_lane_125,bench_latency_cycles,536
cgt_lane_125,bench_phase_step_lsb,0
cgt_lane_125,bench_samples_per_cycle,1
cgt_lane_125,cell_area_um2,167308
cgt_lane_125,core_area_um2,1.33267e+06
cgt_lane_125,die_area_um2,1.35324e+06
cgt_lane_125,excepted_endpoints,536
cgt_lane_125,exceptions,6
cgt_lane_125,hold_slack_ns,0.044309
cgt_lane_125,max_delays_ns,4
cgt_lane_125,period_ns,8
cgt_lane_125,power_mw,30.954
cgt_lane_125,setup_slack_ns,0.278821
cgt_lane_125,synth_cells,7596
cgt_lane_125,timed_endpoints,6230
cgt_lane_125,wire_length_um,859226
