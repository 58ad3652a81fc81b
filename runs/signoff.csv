name,figure,value
altair_cgt,bench_latency_cycles,536
altair_cgt,bench_phase_step_lsb,0
altair_cgt,bench_samples_per_cycle,1
altair_cgt,cell_area_um2,190233
altair_cgt,core_area_um2,6.97841e+06
altair_cgt,die_area_um2,7.0258e+06
altair_cgt,excepted_endpoints,609
altair_cgt,exceptions,9
altair_cgt,hold_slack_ns,0.109834
altair_cgt,max_delays_ns,8.695
altair_cgt,period_ns,8.695
altair_cgt,power_mw,169.498
altair_cgt,setup_slack_ns,1.06715
altair_cgt,synth_cells,4885
altair_cgt,timed_endpoints,8908
altair_cgt,wire_length_um,1.90186e+06
altair_cgt_125,bench_latency_cycles,536
altair_cgt_125,bench_phase_step_lsb,0
altair_cgt_125,bench_samples_per_cycle,1
altair_cgt_125,cell_area_um2,190233
altair_cgt_125,core_area_um2,6.97841e+06
altair_cgt_125,die_area_um2,7.0258e+06
altair_cgt_125,excepted_endpoints,609
altair_cgt_125,exceptions,9
altair_cgt_125,hold_slack_ns,0.109834
altair_cgt_125,max_delays_ns,8
altair_cgt_125,period_ns,8
altair_cgt_125,power_mw,184.222
altair_cgt_125,setup_slack_ns,0.372148
altair_cgt_125,synth_cells,4885
altair_cgt_125,timed_endpoints,8908
altair_cgt_125,wire_length_um,1.90186e+06
altair_cgt_a1,bench_latency_cycles,536
altair_cgt_a1,bench_phase_step_lsb,0
altair_cgt_a1,bench_samples_per_cycle,1
altair_cgt_a1,cell_area_um2,190233
altair_cgt_a1,core_area_um2,6.97841e+06
altair_cgt_a1,die_area_um2,7.0258e+06
altair_cgt_a1,excepted_endpoints,609
altair_cgt_a1,exceptions,9
altair_cgt_a1,hold_slack_ns,0.109834
altair_cgt_a1,max_delays_ns,8.695
altair_cgt_a1,period_ns,8.695
altair_cgt_a1,power_mw,169.499
altair_cgt_a1,setup_slack_ns,0.872729
altair_cgt_a1,synth_cells,4880
altair_cgt_a1,timed_endpoints,8908
altair_cgt_a1,wire_length_um,1.9041e+06
altair_cgt_a1_125,bench_latency_cycles,536
altair_cgt_a1_125,bench_phase_step_lsb,0
altair_cgt_a1_125,bench_samples_per_cycle,1
altair_cgt_a1_125,cell_area_um2,190233
altair_cgt_a1_125,core_area_um2,6.97841e+06
altair_cgt_a1_125,die_area_um2,7.0258e+06
altair_cgt_a1_125,excepted_endpoints,609
altair_cgt_a1_125,exceptions,9
altair_cgt_a1_125,hold_slack_ns,0.109834
altair_cgt_a1_125,max_delays_ns,8
altair_cgt_a1_125,period_ns,8
altair_cgt_a1_125,power_mw,184.223
altair_cgt_a1_125,setup_slack_ns,0.17773
altair_cgt_a1_125,synth_cells,4880
altair_cgt_a1_125,timed_endpoints,8908
altair_cgt_a1_125,wire_length_um,1.9041e+06
cgt_lane,bench_latency_cycles,536
cgt_lane,bench_phase_step_lsb,0
cgt_lane,bench_samples_per_cycle,1
cgt_lane,cell_area_um2,168616
cgt_lane,core_area_um2,1.33267e+06
cgt_lane,die_area_um2,1.35324e+06
cgt_lane,excepted_endpoints,518
cgt_lane,exceptions,6
cgt_lane,hold_slack_ns,0.071399
cgt_lane,max_delays_ns,4
cgt_lane,period_ns,8.695
cgt_lane,power_mw,31.1057
cgt_lane,setup_slack_ns,0.975485
cgt_lane,synth_cells,7776
cgt_lane,timed_endpoints,6106
cgt_lane,wire_length_um,863186
cgt_lane_125,bench_latency_cycles,536
cgt_lane_125,bench_phase_step_lsb,0
cgt_lane_125,bench_samples_per_cycle,1
cgt_lane_125,cell_area_um2,168616
cgt_lane_125,core_area_um2,1.33267e+06
cgt_lane_125,die_area_um2,1.35324e+06
cgt_lane_125,excepted_endpoints,518
cgt_lane_125,exceptions,6
cgt_lane_125,hold_slack_ns,0.071399
cgt_lane_125,max_delays_ns,4
cgt_lane_125,period_ns,8
cgt_lane_125,power_mw,33.8078
cgt_lane_125,setup_slack_ns,0.280485
cgt_lane_125,synth_cells,7776
cgt_lane_125,timed_endpoints,6106
cgt_lane_125,wire_length_um,863186
