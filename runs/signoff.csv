name,figure,value
altair_cgt,bench_latency_cycles,536
altair_cgt,bench_phase_step_lsb,0
altair_cgt,bench_samples_per_cycle,1
altair_cgt,cell_area_um2,187747
altair_cgt,core_area_um2,6.97841e+06
altair_cgt,die_area_um2,7.0258e+06
altair_cgt,excepted_endpoints,619
altair_cgt,exceptions,9
altair_cgt,hold_slack_ns,0.040938
altair_cgt,max_delays_ns,8.695
altair_cgt,period_ns,8.695
altair_cgt,power_mw,159.883
altair_cgt,setup_slack_ns,1.17947
altair_cgt,synth_cells,4877
altair_cgt,timed_endpoints,8924
altair_cgt,wire_length_um,1.91829e+06
altair_cgt_125,bench_latency_cycles,536
altair_cgt_125,bench_phase_step_lsb,0
altair_cgt_125,bench_samples_per_cycle,1
altair_cgt_125,cell_area_um2,187747
altair_cgt_125,core_area_um2,6.97841e+06
altair_cgt_125,die_area_um2,7.0258e+06
altair_cgt_125,excepted_endpoints,619
altair_cgt_125,exceptions,9
altair_cgt_125,hold_slack_ns,0.040938
altair_cgt_125,max_delays_ns,8
altair_cgt_125,period_ns,8
altair_cgt_125,power_mw,173.772
altair_cgt_125,setup_slack_ns,0.484473
altair_cgt_125,synth_cells,4877
altair_cgt_125,timed_endpoints,8924
altair_cgt_125,wire_length_um,1.91829e+06
altair_cgt_compact,bench_latency_cycles,536
altair_cgt_compact,bench_phase_step_lsb,0
altair_cgt_compact,bench_samples_per_cycle,1
altair_cgt_compact,cell_area_um2,187945
altair_cgt_compact,core_area_um2,6.67005e+06
altair_cgt_compact,die_area_um2,6.71638e+06
altair_cgt_compact,excepted_endpoints,619
altair_cgt_compact,exceptions,9
altair_cgt_compact,hold_slack_ns,0.067758
altair_cgt_compact,max_delays_ns,8.695
altair_cgt_compact,period_ns,8.695
altair_cgt_compact,power_mw,157.967
altair_cgt_compact,setup_slack_ns,1.19294
altair_cgt_compact,synth_cells,4877
altair_cgt_compact,timed_endpoints,8914
altair_cgt_compact,wire_length_um,1.83713e+06
altair_cgt_compact_125,bench_latency_cycles,536
altair_cgt_compact_125,bench_phase_step_lsb,0
altair_cgt_compact_125,bench_samples_per_cycle,1
altair_cgt_compact_125,cell_area_um2,187945
altair_cgt_compact_125,core_area_um2,6.67005e+06
altair_cgt_compact_125,die_area_um2,6.71638e+06
altair_cgt_compact_125,excepted_endpoints,619
altair_cgt_compact_125,exceptions,9
altair_cgt_compact_125,hold_slack_ns,0.067758
altair_cgt_compact_125,max_delays_ns,8
altair_cgt_compact_125,period_ns,8
altair_cgt_compact_125,power_mw,171.689
altair_cgt_compact_125,setup_slack_ns,0.497937
altair_cgt_compact_125,synth_cells,4877
altair_cgt_compact_125,timed_endpoints,8914
altair_cgt_compact_125,wire_length_um,1.83713e+06
cgt_lane,bench_latency_cycles,536
cgt_lane,bench_phase_step_lsb,0
cgt_lane,bench_samples_per_cycle,1
cgt_lane,cell_area_um2,168883
cgt_lane,core_area_um2,1.33267e+06
cgt_lane,die_area_um2,1.35324e+06
cgt_lane,excepted_endpoints,534
cgt_lane,exceptions,6
cgt_lane,hold_slack_ns,0.053396
cgt_lane,max_delays_ns,4
cgt_lane,period_ns,8.695
cgt_lane,power_mw,28.6413
cgt_lane,setup_slack_ns,1.09105
cgt_lane,synth_cells,7578
cgt_lane,timed_endpoints,6268
cgt_lane,wire_length_um,865361
cgt_lane_125,bench_latency_cycles,536
cgt_lane_125,bench_phase_step_lsb,0
cgt_lane_125,bench_samples_per_cycle,1
cgt_lane_125,cell_area_um2,168883
cgt_lane_125,core_area_um2,1.33267e+06
cgt_lane_125,die_area_um2,1.35324e+06
cgt_lane_125,excepted_endpoints,534
cgt_lane_125,exceptions,6
cgt_lane_125,hold_slack_ns,0.053396
cgt_lane_125,max_delays_ns,4
cgt_lane_125,period_ns,8
cgt_lane_125,power_mw,31.1292
cgt_lane_125,setup_slack_ns,0.39605
cgt_lane_125,synth_cells,7578
cgt_lane_125,timed_endpoints,6268
cgt_lane_125,wire_length_um,865361
cgt_lane_compact,bench_latency_cycles,536
cgt_lane_compact,bench_phase_step_lsb,0
cgt_lane_compact,bench_samples_per_cycle,1
cgt_lane_compact,cell_area_um2,169420
cgt_lane_compact,core_area_um2,1.25083e+06
cgt_lane_compact,die_area_um2,1.27072e+06
cgt_lane_compact,excepted_endpoints,534
cgt_lane_compact,exceptions,6
cgt_lane_compact,hold_slack_ns,0.066543
cgt_lane_compact,max_delays_ns,4
cgt_lane_compact,period_ns,8.695
cgt_lane_compact,power_mw,28.2494
cgt_lane_compact,setup_slack_ns,1.04904
cgt_lane_compact,synth_cells,7594
cgt_lane_compact,timed_endpoints,6262
cgt_lane_compact,wire_length_um,900201
cgt_lane_compact_125,bench_latency_cycles,536
cgt_lane_compact_125,bench_phase_step_lsb,0
cgt_lane_compact_125,bench_samples_per_cycle,1
cgt_lane_compact_125,cell_area_um2,169420
cgt_lane_compact_125,core_area_um2,1.25083e+06
cgt_lane_compact_125,die_area_um2,1.27072e+06
cgt_lane_compact_125,excepted_endpoints,534
cgt_lane_compact_125,exceptions,6
cgt_lane_compact_125,hold_slack_ns,0.066543
cgt_lane_compact_125,max_delays_ns,4
cgt_lane_compact_125,period_ns,8
cgt_lane_compact_125,power_mw,30.7034
cgt_lane_compact_125,setup_slack_ns,0.354041
cgt_lane_compact_125,synth_cells,7594
cgt_lane_compact_125,timed_endpoints,6262
cgt_lane_compact_125,wire_length_um,900201
