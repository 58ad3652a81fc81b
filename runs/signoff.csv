name,figure,value
altair_cgt,bench_latency_cycles,536
altair_cgt,bench_phase_step_lsb,0
altair_cgt,bench_samples_per_cycle,1
altair_cgt,cell_area_um2,192862
altair_cgt,core_area_um2,6.97841e+06
altair_cgt,die_area_um2,7.0258e+06
altair_cgt,excepted_endpoints,699
altair_cgt,exceptions,9
altair_cgt,hold_slack_ns,0.015716
altair_cgt,max_delays_ns,8.695
altair_cgt,period_ns,8.695
altair_cgt,power_mw,160.163
altair_cgt,setup_slack_ns,1.12963
altair_cgt,synth_cells,5239
altair_cgt,timed_endpoints,9158
altair_cgt,wire_length_um,1.9154e+06
altair_cgt_125,bench_latency_cycles,536
altair_cgt_125,bench_phase_step_lsb,0
altair_cgt_125,bench_samples_per_cycle,1
altair_cgt_125,cell_area_um2,192862
altair_cgt_125,core_area_um2,6.97841e+06
altair_cgt_125,die_area_um2,7.0258e+06
altair_cgt_125,excepted_endpoints,699
altair_cgt_125,exceptions,9
altair_cgt_125,hold_slack_ns,0.015716
altair_cgt_125,max_delays_ns,8
altair_cgt_125,period_ns,8
altair_cgt_125,power_mw,174.076
altair_cgt_125,setup_slack_ns,0.434628
altair_cgt_125,synth_cells,5239
altair_cgt_125,timed_endpoints,9158
altair_cgt_125,wire_length_um,1.9154e+06
altair_cgt_compact,bench_latency_cycles,536
altair_cgt_compact,bench_phase_step_lsb,0
altair_cgt_compact,bench_samples_per_cycle,1
altair_cgt_compact,cell_area_um2,194721
altair_cgt_compact,core_area_um2,6.67005e+06
altair_cgt_compact,die_area_um2,6.71638e+06
altair_cgt_compact,excepted_endpoints,699
altair_cgt_compact,exceptions,9
altair_cgt_compact,hold_slack_ns,0.110809
altair_cgt_compact,max_delays_ns,8.695
altair_cgt_compact,period_ns,8.695
altair_cgt_compact,power_mw,158.098
altair_cgt_compact,setup_slack_ns,1.13189
altair_cgt_compact,synth_cells,5239
altair_cgt_compact,timed_endpoints,9158
altair_cgt_compact,wire_length_um,1.84629e+06
altair_cgt_compact_125,bench_latency_cycles,536
altair_cgt_compact_125,bench_phase_step_lsb,0
altair_cgt_compact_125,bench_samples_per_cycle,1
altair_cgt_compact_125,cell_area_um2,194721
altair_cgt_compact_125,core_area_um2,6.67005e+06
altair_cgt_compact_125,die_area_um2,6.71638e+06
altair_cgt_compact_125,excepted_endpoints,699
altair_cgt_compact_125,exceptions,9
altair_cgt_compact_125,hold_slack_ns,0.110809
altair_cgt_compact_125,max_delays_ns,8
altair_cgt_compact_125,period_ns,8
altair_cgt_compact_125,power_mw,171.831
altair_cgt_compact_125,setup_slack_ns,0.436889
altair_cgt_compact_125,synth_cells,5239
altair_cgt_compact_125,timed_endpoints,9158
altair_cgt_compact_125,wire_length_um,1.84629e+06
cgt_lane,bench_latency_cycles,536
cgt_lane,bench_phase_step_lsb,0
cgt_lane,bench_samples_per_cycle,1
cgt_lane,cell_area_um2,170369
cgt_lane,core_area_um2,1.33267e+06
cgt_lane,die_area_um2,1.35324e+06
cgt_lane,excepted_endpoints,580
cgt_lane,exceptions,6
cgt_lane,hold_slack_ns,0.065818
cgt_lane,max_delays_ns,4
cgt_lane,period_ns,8.695
cgt_lane,power_mw,28.6429
cgt_lane,setup_slack_ns,1.07893
cgt_lane,synth_cells,7661
cgt_lane,timed_endpoints,6432
cgt_lane,wire_length_um,840406
cgt_lane_125,bench_latency_cycles,536
cgt_lane_125,bench_phase_step_lsb,0
cgt_lane_125,bench_samples_per_cycle,1
cgt_lane_125,cell_area_um2,170369
cgt_lane_125,core_area_um2,1.33267e+06
cgt_lane_125,die_area_um2,1.35324e+06
cgt_lane_125,excepted_endpoints,580
cgt_lane_125,exceptions,6
cgt_lane_125,hold_slack_ns,0.065818
cgt_lane_125,max_delays_ns,4
cgt_lane_125,period_ns,8
cgt_lane_125,power_mw,31.131
cgt_lane_125,setup_slack_ns,0.38393
cgt_lane_125,synth_cells,7661
cgt_lane_125,timed_endpoints,6432
cgt_lane_125,wire_length_um,840406
cgt_lane_compact,bench_latency_cycles,536
cgt_lane_compact,bench_phase_step_lsb,0
cgt_lane_compact,bench_samples_per_cycle,1
cgt_lane_compact,cell_area_um2,171154
cgt_lane_compact,core_area_um2,1.25083e+06
cgt_lane_compact,die_area_um2,1.27072e+06
cgt_lane_compact,excepted_endpoints,580
cgt_lane_compact,exceptions,6
cgt_lane_compact,hold_slack_ns,0.058787
cgt_lane_compact,max_delays_ns,4
cgt_lane_compact,period_ns,8.695
cgt_lane_compact,power_mw,28.2242
cgt_lane_compact,setup_slack_ns,1.13266
cgt_lane_compact,synth_cells,7656
cgt_lane_compact,timed_endpoints,6434
cgt_lane_compact,wire_length_um,858249
cgt_lane_compact_125,bench_latency_cycles,536
cgt_lane_compact_125,bench_phase_step_lsb,0
cgt_lane_compact_125,bench_samples_per_cycle,1
cgt_lane_compact_125,cell_area_um2,171154
cgt_lane_compact_125,core_area_um2,1.25083e+06
cgt_lane_compact_125,die_area_um2,1.27072e+06
cgt_lane_compact_125,excepted_endpoints,580
cgt_lane_compact_125,exceptions,6
cgt_lane_compact_125,hold_slack_ns,0.058787
cgt_lane_compact_125,max_delays_ns,4
cgt_lane_compact_125,period_ns,8
cgt_lane_compact_125,power_mw,30.6759
cgt_lane_compact_125,setup_slack_ns,0.437663
cgt_lane_compact_125,synth_cells,7656
cgt_lane_compact_125,timed_endpoints,6434
cgt_lane_compact_125,wire_length_um,858249
